// Internal probes of the top-level testbench

`timescale 1ns/1ps

package hhd_probe_pkg;

  localparam int LIGHT_LIMIT = 8;
  localparam int WAY_LIMIT = 6;
  localparam int SWEEP_LIMIT = 8400;
  localparam int MAX_PRINTED = 40;

  // A light request on its way from a partition's output port to its counter write
  // Times are the clock edges that open each cycle, counted from the first.
  typedef struct {
    int        part;
    longint    launch;
    longint    accept;
    bit [12:0] address;
    bit        contended;
    bit        sweep;
  } light_request_t;

  // Requests waiting at each row's crossbar input (by lane), in each bank queue, and issued to each bank
  light_request_t launched [2][4][$];
  light_request_t queued [2][8][$];

  // Light request figures by partition
  longint light_sent [4];
  longint light_measured [4];
  longint light_worst [4];
  longint light_contended [4];
  longint light_contended_worst [4];
  longint light_dropped [4];
  longint light_stale [4];

  // Way figures
  longint way_updates;
  longint way_worst;
  longint way_compared;
  longint way_bypassed;
  longint way_youngest;
  longint way_entry_reads;
  longint way_walk_steps;
  longint way_walk_bypassed;
  longint way_walk_flags;
  longint way_walk_passed;
  longint way_side_compared;

  // Sweep and clock gate figures
  longint sweeps_started;
  longint sweeps_checked;
  longint sweep_longest;
  longint gate_pulses;

  // Updates of each partition counted from its reset, and those that met the epoch flip in
  // the ways: a candidate of the old epoch that reaches W3 after the flip is taken into an
  // empty bucket there and passes nothing on, whatever it would have met before the flip.
  int update_serial [4];
  int passing [4][8][$];
  int absorbed_way [4][int];

  int errors;

  function automatic void error(string probe, longint cycle, string text);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("PROBE ERROR %s [cycle %0d] %s", probe, cycle, text);
    end
  endfunction

  // Number that follows a name in an instance path, such as 2 in "u_part2"
  function automatic int index_after(string path, string name);
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return path.getc(i + name.len()) - "0";
      end
    end
    return -1;
  endfunction

endpackage

// Light request launches at a partition's output port
module hhd_part_probe (
  input wire        clk,
  input wire        rst_sync_n,
  input wire        lreq_valid,
  input wire [12:0] lreq_addr0,
  input wire [12:0] lreq_addr1
);

  import hhd_probe_pkg::*;

  int     part;
  longint cycle = 0;

  initial part = index_after($sformatf("%m"), "u_part");

  // Queue the request for both rows, launched at the edge that opened this cycle
  always @(negedge clk) begin
    light_request_t request;
    if (rst_sync_n === 1'b1 && lreq_valid === 1'b1) begin
      request.part = part;
      request.launch = cycle;
      request.accept = -1;
      request.contended = 1'b0;
      request.sweep = 1'b0;
      request.address = lreq_addr0;
      launched[0][part].push_back(request);
      request.address = lreq_addr1;
      launched[1][part].push_back(request);
      light_sent[part]++;
    end
    cycle++;
  end

endmodule

// Crossbar input register and queue writes of a light row
module hhd_row_probe (
  input wire        clk,
  input wire        rst_local_n,
  input wire [31:0] lane_push,
  input wire [31:0] accept,
  input wire [31:0] free
);

  import hhd_probe_pkg::*;

  int     row;
  longint cycle = 0;

  initial row = index_after($sformatf("%m"), "u_light_row");

  always @(negedge clk) begin
    if (rst_local_n !== 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        launched[row][lane].delete();
      end
      for (int bank = 0; bank < 8; bank++) begin
        queued[row][bank].delete();
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        bit [7:0]       pushes;
        int             bank;
        light_request_t request;
        pushes = lane_push[8*lane +: 8];
        if (pushes == 8'd0) begin
          continue;
        end

        // Take the lane's oldest launch and check its bank
        bank = 0;
        for (int index = 0; index < 8; index++) begin
          if (pushes[index]) begin
            bank = index;
          end
        end
        if ($countones(pushes) != 1) begin
          error("light_request", cycle, $sformatf("row %0d lane %0d pushes to banks %b", row, lane, pushes));
        end
        if (launched[row][lane].size() == 0) begin
          error("light_request", cycle, $sformatf("row %0d lane %0d pushes a request that no partition launched", row, lane));
          continue;
        end
        request = launched[row][lane].pop_front();
        if (request.address[12:10] != bank[2:0]) begin
          error("light_request", cycle, $sformatf("row %0d lane %0d pushes to bank %0d, the request was for address %04h",
                                                  row, lane, bank, request.address));
        end

        // Queue it, noting whether anything was ahead of it
        if (accept[4*bank + lane]) begin
          request.accept = cycle;
          request.contended = free[4*bank +: 4] != 4'd8;
          for (int other = 0; other < lane; other++) begin
            request.contended |= lane_push[8*other + bank];
          end
          queued[row][bank].push_back(request);
        end else if (row == 0) begin
          light_dropped[request.part]++;
        end
      end
    end
    cycle++;
  end

endmodule

// Slots, macro writes and sweep of a light bank
module hhd_bank_probe (
  input wire       clk,
  input wire       rst_n,
  input wire       switch_epoch,
  input wire       sweep_busy,
  input wire [6:0] sweep_ptr,
  input wire       take_head,
  input wire       take_sweep,
  input wire       take_read,
  input wire       head_stale,
  input wire [6:0] head_word,
  input wire       write_valid,
  input wire [6:0] write_word,
  input wire       write_epoch
);

  import hhd_probe_pkg::*;

  int             row;
  int             bank;
  longint         cycle = 0;
  light_request_t issued [$];

  // Sweep shadow: the bank's epoch and the words written in it since the last start
  bit             epoch;
  bit [127:0]     fresh;
  bit             start_due;
  bit             sweep_open;
  longint         sweep_start;
  longint         check_at;

  initial begin
    row = index_after($sformatf("%m"), "u_light_row");
    bank = index_after($sformatf("%m"), "gen_bank[");
    check_at = -1;
    sweep_open = 1'b0;
  end

  // Every word must hold the current epoch once the sweep has finished
  function automatic void check_sweep(string when);
    if ($countones(fresh) != 128) begin
      error("sweep", cycle, $sformatf("row %0d bank %0d: %0d words not written in the current epoch %s",
                                      row, bank, 128 - $countones(fresh), when));
    end
    sweeps_checked++;
    check_at = -1;
  endfunction

  always @(negedge clk) begin
    light_request_t request;
    if (rst_n !== 1'b1) begin
      issued.delete();
      epoch = 1'b0;
      fresh = 128'd0;
      start_due = 1'b1;
      sweep_open = 1'b0;
      check_at = -1;
    end else begin

      // Match the macro write with the oldest slot issued
      if (write_valid) begin
        if (issued.size() == 0) begin
          error("light_request", cycle, $sformatf("row %0d bank %0d writes word %0d with no slot issued", row, bank, write_word));
        end else begin
          request = issued.pop_front();
          if (request.address[9:3] != write_word) begin
            error("light_request", cycle, $sformatf("row %0d bank %0d writes word %0d, the slot was for word %0d",
                                                    row, bank, write_word, request.address[9:3]));
          end else if (!request.sweep && row == 0) begin
            longint latency;
            latency = cycle + 1 - request.launch;
            if (request.contended) begin
              light_contended[request.part]++;
              if (latency > light_contended_worst[request.part]) light_contended_worst[request.part] = latency;
            end else begin
              light_measured[request.part]++;
              if (latency > light_worst[request.part]) light_worst[request.part] = latency;
              if (latency > LIGHT_LIMIT) begin
                error("light_request", cycle, $sformatf("p%0d request to row 0 bank %0d word %0d took %0d cycles without contention, limit %0d",
                                                        request.part, bank, write_word, latency, LIGHT_LIMIT));
              end
            end
          end else if (!request.sweep) begin
            longint latency;
            latency = cycle + 1 - request.launch;
            if (!request.contended && latency > LIGHT_LIMIT) begin
              error("light_request", cycle, $sformatf("p%0d request to row 1 bank %0d word %0d took %0d cycles without contention, limit %0d",
                                                      request.part, bank, write_word, latency, LIGHT_LIMIT));
            end
          end
        end
        if (write_epoch == epoch) begin
          fresh[write_word] = 1'b1;
        end
      end

      // A sweep step or light read that takes the slot holds up the queue head
      if ((take_sweep || take_read) && queued[row][bank].size() > 0 && queued[row][bank][0].accept < cycle) begin
        queued[row][bank][0].contended = 1'b1;
      end
      if (take_head) begin
        if (queued[row][bank].size() == 0) begin
          error("light_request", cycle, $sformatf("row %0d bank %0d takes a queue head that no request filled", row, bank));
        end else begin
          request = queued[row][bank].pop_front();
          if (request.address[9:3] != head_word) begin
            error("light_request", cycle, $sformatf("row %0d bank %0d head holds word %0d, the request was for word %0d",
                                                    row, bank, head_word, request.address[9:3]));
          end
          if (head_stale) begin
            if (row == 0) light_stale[request.part]++;
          end else begin
            issued.push_back(request);
          end
        end
      end
      if (take_sweep) begin
        request.part = -1;
        request.launch = cycle;
        request.address = {3'(bank), sweep_ptr, 3'd0};
        request.sweep = 1'b1;
        request.contended = 1'b0;
        issued.push_back(request);
      end

      // Sweep front after a reset or an epoch switch
      if (start_due) begin
        start_due = 1'b0;
        if (sweep_busy !== 1'b1) begin
          error("sweep", cycle, $sformatf("row %0d bank %0d did not start its sweep", row, bank));
        end
        sweep_open = 1'b1;
        sweep_start = cycle;
        sweeps_started++;
      end else if (sweep_open && sweep_busy !== 1'b1) begin
        sweep_open = 1'b0;
        if (cycle - sweep_start > sweep_longest) sweep_longest = cycle - sweep_start;
        check_at = cycle + 4;
      end else if (sweep_open && cycle - sweep_start > SWEEP_LIMIT) begin
        error("sweep", cycle, $sformatf("row %0d bank %0d still sweeping after %0d cycles", row, bank, SWEEP_LIMIT));
        sweep_open = 1'b0;
      end
      if (check_at == cycle) begin
        check_sweep("after its sweep");
      end
      if (switch_epoch) begin
        if (check_at >= 0) begin
          check_sweep("when the next interval started");
        end
        if (sweep_open) begin
          error("sweep", cycle, $sformatf("row %0d bank %0d switched epochs while sweeping", row, bank));
        end
        epoch = ~epoch;
        fresh = 128'd0;
        start_due = 1'b1;
      end
    end
    cycle++;
  end

endmodule

// Clock pulses of one SRAM against its enables
module hhd_sram_probe (
  input wire clk,
  input wire test_enable,
  input wire read_enable,
  input wire write_enable,
  input wire read_clk,
  input wire write_clk
);

  import hhd_probe_pkg::*;

  string  path;
  longint cycle = 0;
  int     read_pulses = 0;
  int     write_pulses = 0;
  bit     read_before;
  bit     write_before;
  bit     test_before;
  bit     started = 1'b0;

  initial path = $sformatf("%m");

  always @(posedge read_clk) read_pulses++;
  always @(posedge write_clk) write_pulses++;

  // The edge that opened this cycle gates on the enables of the cycle before
  always @(negedge clk) begin
    if (started && !test_before) begin
      if ((read_pulses != 0) != read_before) begin
        error("clock_gate", cycle, $sformatf("%s: read clock pulsed %0d times with read enable %0d", path, read_pulses, read_before));
      end
      if ((write_pulses != 0) != write_before) begin
        error("clock_gate", cycle, $sformatf("%s: write clock pulsed %0d times with write enable %0d", path, write_pulses, write_before));
      end
    end
    gate_pulses += read_pulses + write_pulses;
    read_pulses = 0;
    write_pulses = 0;
    read_before = read_enable === 1'b1;
    write_before = write_enable === 1'b1;
    test_before = test_enable !== 1'b0;
    started = 1'b1;
    cycle++;
  end

endmodule

// Macro reads, write-backs and bypass of a heavy way
module hhd_way_probe (
  input wire         clk,
  input wire         rst_sync_n,
  input wire         epoch,
  input wire         in_valid,
  input wire         w3_epoch,
  input wire         w3_miss,
  input wire         carried_hold,
  input wire         w1_valid,
  input wire [7:0]   w1_index,
  input wire [2:0]   w1_bypass,
  input wire         entry1_valid,
  input wire         entry1_walk,
  input wire [7:0]   entry1_index,
  input wire [2:0]   entry1_bypass,
  input wire         entry3_valid,
  input wire         entry3_walk,
  input wire [7:0]   entry3_index,
  input wire [63:0]  entry3_key,
  input wire [23:0]  entry3_positive,
  input wire [23:0]  entry3_negative,
  input wire         entry3_evicted,
  input wire         entry3_reported,
  input wire         side_flag,
  input wire         walk_load,
  input wire         walk4_set,
  input wire         flag_cancel,
  input wire         read_half0,
  input wire [6:0]   read_address0,
  input wire         read_half1,
  input wire [6:0]   read_address1,
  input wire         w3_valid,
  input wire [7:0]   w3_index,
  input wire [63:0]  w3_bucket_key,
  input wire [23:0]  w3_bucket_positive,
  input wire [23:0]  w3_bucket_negative,
  input wire         w3_bucket_evicted,
  input wire         w3_bucket_reported,
  input wire         w3_walk_flag,
  input wire         w4_write_half0,
  input wire         w4_write_half1,
  input wire [7:0]   w4_index,
  input wire [63:0]  w4_key,
  input wire [23:0]  w4_positive,
  input wire [23:0]  w4_negative,
  input wire         w4_evicted,
  input wire         w4_reported,
  input wire         write_high0,
  input wire [6:0]   write_address_high0,
  input wire [63:0]  write_mask_high0,
  input wire [63:0]  write_data_high0,
  input wire         write_high1,
  input wire [6:0]   write_address_high1,
  input wire [63:0]  write_mask_high1,
  input wire [63:0]  write_data_high1
);

  import hhd_probe_pkg::*;

  typedef struct {
    longint     read;
    bit [7:0]   index;
    bit         seen;
    bit [113:0] used;
  } update_t;

  string      path;
  int         part;
  int         way;
  longint     cycle = 0;
  update_t    updates [$];
  int         serials [$];
  bit [7:0]   walk_loads [$];
  bit         cancel_last;

  // Shadow of the last write to each bucket, and the cycles of its last three writes
  bit [113:0] written [256];
  bit         known [256];
  longint     write_cycle [256][3];

  initial begin
    path = $sformatf("%m");
    part = index_after(path, "u_part");
    way = index_after(path, "g_way[");
    for (int bucket = 0; bucket < 256; bucket++) begin
      known[bucket] = 1'b0;
      for (int slot = 0; slot < 3; slot++) write_cycle[bucket][slot] = -1;
    end
  end

  always @(negedge clk) begin
    update_t    update;
    bit         half;
    bit [113:0] value;
    int         in_flight;

    // Drop a waiting flag whose entry an update replaced in the cycle before
    if (walk_loads.size() > 0 && !walk4_set) begin
      if (!cancel_last) begin
        error("way", cycle, $sformatf("%s drops the flag of bucket %0d, which no update replaced", path, walk_loads[0]));
      end
      void'(walk_loads.pop_front());
    end
    cancel_last = flag_cancel;

    // Apply the flag writes of walk steps. A high-word write masked to bit 49 must be the flag
    // of the walk step that loaded last. It can take the port from an update's write-back, whose
    // result a younger update of the same bucket then writes, as the shadow checks.
    for (int side = 0; side < 2; side++) begin
      bit         high;
      bit         update_write;
      bit [6:0]   address;
      bit [63:0]  mask;
      bit [63:0]  data;
      bit [7:0]   bucket;
      high = side ? write_high1 : write_high0;
      update_write = side ? w4_write_half1 : w4_write_half0;
      address = side ? write_address_high1 : write_address_high0;
      mask = side ? write_mask_high1 : write_mask_high0;
      data = side ? write_data_high1 : write_data_high0;
      bucket = {1'(side), address};
      if (!high || mask[48:0] != 49'd0) begin
        if (high && mask[49:0] != {50{1'b1}}) begin
          error("way", cycle, $sformatf("%s writes back bucket %0d through mask %h", path, bucket, mask));
        end
        if (high && !update_write) begin
          error("way", cycle, $sformatf("%s writes the high word of bucket %0d with no update write-back", path, bucket));
        end
        continue;
      end
      if (mask[49:0] != 50'h2_0000_0000_0000 || data[49] != 1'b1) begin
        error("way", cycle, $sformatf("%s writes bucket %0d with no update write-back, mask %h data bit 49 %0d",
                                      path, bucket, mask, data[49]));
      end
      if (walk_loads.size() == 0) begin
        error("way", cycle, $sformatf("%s writes the flag of bucket %0d with no walk step loaded", path, bucket));
      end else begin
        bit [7:0] loaded;
        loaded = walk_loads.pop_front();
        if (loaded != bucket) begin
          error("way", cycle, $sformatf("%s writes the flag of bucket %0d, the walk step loaded bucket %0d", path, bucket, loaded));
        end
      end
      way_walk_flags++;
      written[bucket][113:64] = (written[bucket][113:64] & ~mask[49:0]) | (data[49:0] & mask[49:0]);
    end
    if (walk_loads.size() > 1) begin
      error("way", cycle, $sformatf("%s: walk steps of buckets %0d and %0d both wait for their flag", path, walk_loads[0],
                                    walk_loads[1]));
      walk_loads.delete();
    end
    if (walk_load) begin
      if (!(entry3_valid && entry3_walk)) begin
        error("way", cycle, $sformatf("%s loads a walk report with no walk step at its test", path));
      end
      walk_loads.push_back(entry3_index);
    end

    // Write-back of the oldest update, against the shadow of the writes before it
    if (w4_write_half0 || w4_write_half1) begin
      half = w4_write_half1;
      value = {w4_reported, w4_evicted, w4_negative, w4_positive, w4_key};
      if (w4_write_half0 && w4_write_half1) begin
        error("way", cycle, $sformatf("%s writes both deep halves", path));
      end
      if (w4_index[7] != half) begin
        error("way", cycle, $sformatf("%s writes bucket %0d into deep half %0d", path, w4_index, half));
      end
      if (updates.size() == 0 || !updates[0].seen) begin
        error("way", cycle, $sformatf("%s writes bucket %0d with no update read before it", path, w4_index));
      end else begin
        update = updates.pop_front();
        if (update.index != w4_index) begin
          error("way", cycle, $sformatf("%s writes bucket %0d, the oldest update read bucket %0d", path, w4_index, update.index));
        end
        way_updates++;
        if (cycle - update.read > way_worst) way_worst = cycle - update.read;
        if (cycle - update.read > WAY_LIMIT) begin
          error("way", cycle, $sformatf("%s: write-back of bucket %0d %0d cycles after its read, limit %0d",
                                        path, w4_index, cycle - update.read, WAY_LIMIT));
        end

        // The bucket used must be the youngest write before this one
        if (known[w4_index]) begin
          in_flight = 0;
          for (int slot = 0; slot < 3; slot++) begin
            if (write_cycle[w4_index][slot] >= update.read) in_flight++;
          end
          way_compared++;
          if (in_flight > 0) way_bypassed++;
          if (in_flight > 1) way_youngest++;
          if (update.used != written[w4_index]) begin
            error("way", cycle, $sformatf("%s bucket %0d used %h, the youngest older write was %h (%0d writes in flight)",
                                          path, w4_index, update.used, written[w4_index], in_flight));
          end
        end
      end
      written[w4_index] = value;
      known[w4_index] = 1'b1;
      write_cycle[w4_index][2] = write_cycle[w4_index][1];
      write_cycle[w4_index][1] = write_cycle[w4_index][0];
      write_cycle[w4_index][0] = cycle;
    end

    // Bucket a side-lane step tests: every write of the updates granted before it, and the
    // flags of walk steps still on their way to the macro
    if (entry3_valid && known[entry3_index]) begin
      value = {entry3_reported | side_flag, entry3_evicted, entry3_negative, entry3_positive, entry3_key};
      way_side_compared++;
      if (value != written[entry3_index]) begin
        error("way", cycle, $sformatf("%s: %s of bucket %0d read %h, the youngest older write was %h", path,
                                      entry3_walk ? "walk step" : "entry read", entry3_index, value, written[entry3_index]));
      end
    end

    // Bucket the update used, after the bypass
    if (w3_valid) begin
      int pick;
      pick = -1;
      for (int slot = 0; slot < updates.size(); slot++) begin
        if (!updates[slot].seen) begin
          pick = slot;
          break;
        end
      end
      if (pick < 0 || updates[pick].index != w3_index) begin
        error("way", cycle, $sformatf("%s: update of bucket %0d reached W3 without its read", path, w3_index));
      end else begin
        updates[pick].seen = 1'b1;
        updates[pick].used = {w3_bucket_reported | w3_walk_flag, w3_bucket_evicted, w3_bucket_negative, w3_bucket_positive,
                              w3_bucket_key};
        if (w3_walk_flag && !w3_bucket_reported) way_walk_passed++;
      end
    end

    // Read enables: an update's own half, or a granted entry read or walk step on the side
    // lane, which reads the half that the update leaves free
    if (read_half0 && !((w1_valid && !w1_index[7]) || (entry1_valid && !entry1_index[7]))) begin
      error("idle_read", cycle, $sformatf("%s reads deep half 0 with no update, entry read or walk step there", path));
    end
    if (read_half1 && !((w1_valid && w1_index[7]) || (entry1_valid && entry1_index[7]))) begin
      error("idle_read", cycle, $sformatf("%s reads deep half 1 with no update, entry read or walk step there", path));
    end
    if (entry1_valid && (entry1_walk || !(w1_valid && w1_index[7] == entry1_index[7]))) begin
      if (!(entry1_index[7] ? read_half1 : read_half0) || (entry1_index[7] ? read_address1 : read_address0) != entry1_index[6:0]) begin
        error("way", cycle, $sformatf("%s: side-lane read of bucket %0d has no macro read of its bucket", path, entry1_index));
      end
    end
    if (entry1_valid && entry1_walk) way_walk_steps++;
    if (entry1_valid && entry1_walk && entry1_bypass != 3'b000) way_walk_bypassed++;
    if (entry1_valid && !entry1_walk) way_entry_reads++;
    // An update that takes its bucket from the bypass can leave its read to a walk step
    if (w1_valid) begin
      if (!(w1_bypass != 3'b000 && entry1_valid && entry1_walk && entry1_index[7] == w1_index[7]) &&
          (!(w1_index[7] ? read_half1 : read_half0) || (w1_index[7] ? read_address1 : read_address0) != w1_index[6:0])) begin
        error("way", cycle, $sformatf("%s: update of bucket %0d has no macro read of its bucket", path, w1_index));
      end
      update.read = cycle;
      update.index = w1_index;
      update.seen = 1'b0;
      update.used = '0;
      updates.push_back(update);
    end

    // Follow each update's candidate through the ways, and note where it met the flip
    // A candidate held off by a carried entry passes on as after a miss.
    if (w3_valid) begin
      int serial;
      serial = serials.size() > 0 ? serials.pop_front() : -1;
      if (serial < 0) begin
        error("boundary", cycle, $sformatf("%s: a candidate reached W3 that never entered the way", path));
      end else begin
        if (w3_epoch != epoch && !carried_hold) absorbed_way[part][serial] = way;
        if ((w3_miss || carried_hold) && way < 7) passing[part][way + 1].push_back(serial);
      end
    end
    if (in_valid) begin
      if (way == 0) begin
        update_serial[part]++;
        serials.push_back(update_serial[part]);
      end else if (passing[part][way].size() > 0) begin
        serials.push_back(passing[part][way].pop_front());
      end else begin
        error("boundary", cycle, $sformatf("%s: a candidate entered that the way before did not pass on", path));
      end
    end

    // A reset ends every update in flight
    if (rst_sync_n !== 1'b1) begin
      updates.delete();
      serials.delete();
      walk_loads.delete();
      passing[part][way].delete();
      if (way == 0) begin
        update_serial[part] = 0;
        absorbed_way[part].delete();
      end
    end
    cycle++;
  end

endmodule

// Figures and verdict at the end of the run
module hhd_probe_summary (
  input wire clk
);

  import hhd_probe_pkg::*;

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("PROBE probes on: light request, way, sweep, clock gate, idle read, boundary");
  end

  final begin
    longint in_flight;
    in_flight = 0;
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 8; index++) begin
        in_flight += queued[row][index].size();
      end
      for (int index = 0; index < 4; index++) begin
        in_flight += launched[row][index].size();
      end
    end
    for (int part = 0; part < 4; part++) begin
      $display("PROBE light_request p%0d: %0d sent, %0d measured without contention (worst %0d cycles, limit %0d), %0d with contention (worst %0d), %0d dropped at a full queue, %0d stale",
               part, light_sent[part], light_measured[part], light_worst[part], LIGHT_LIMIT, light_contended[part],
               light_contended_worst[part], light_dropped[part], light_stale[part]);
    end
    $display("PROBE light_request: %0d row entries still queued or in flight at the end", in_flight);
    $display("PROBE way: %0d write-backs, worst read to write %0d cycles (limit %0d), %0d buckets compared, %0d with an older write in flight, %0d with two or more, %0d granted entry reads",
             way_updates, way_worst, WAY_LIMIT, way_compared, way_bypassed, way_youngest, way_entry_reads);
    $display("PROBE way: %0d walk steps read (%0d from an update in flight), %0d flags written, %0d updates took a flag not yet written, %0d side-lane buckets compared",
             way_walk_steps, way_walk_bypassed, way_walk_flags, way_walk_passed, way_side_compared);
    $display("PROBE sweep: %0d sweeps started, %0d checked complete, longest %0d cycles", sweeps_started, sweeps_checked,
             sweep_longest);
    $display("PROBE clock_gate: %0d macro clock pulses checked", gate_pulses);
    $display("PROBE boundary: %0d %0d %0d %0d updates of p0 to p3 met the epoch flip in the ways", absorbed_way[0].size(),
             absorbed_way[1].size(), absorbed_way[2].size(), absorbed_way[3].size());

    // A probe that saw nothing to measure has not passed
    if (test_name == "workload" && (light_measured[0] == 0 || light_measured[3] == 0)) begin
      error("light_request", -1, "the workload run measured no request of an end partition");
    end
    if (test_name == "workload" && (way_compared == 0 || way_youngest == 0)) begin
      error("way", -1, "the workload run compared no bypassed bucket");
    end
    if (sweeps_checked == 0) begin
      error("sweep", -1, "no sweep was seen to finish");
    end
    if (gate_pulses == 0) begin
      error("clock_gate", -1, "no macro clock pulse was seen");
    end
    $display("PROBES %s with %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
  end

endmodule

bind hhd_part hhd_part_probe u_part_probe (
  .clk        (clk),
  .rst_sync_n (rst_sync_n),
  .lreq_valid (lreq_valid),
  .lreq_addr0 (lreq_addr0),
  .lreq_addr1 (lreq_addr1)
);

bind hhd_light_row hhd_row_probe u_row_probe (
  .clk         (clk),
  .rst_local_n (rst_local_n),
  .lane_push   (lane_push),
  .accept      ({gen_bank[7].u_queue.accept, gen_bank[6].u_queue.accept, gen_bank[5].u_queue.accept,
                 gen_bank[4].u_queue.accept, gen_bank[3].u_queue.accept, gen_bank[2].u_queue.accept,
                 gen_bank[1].u_queue.accept, gen_bank[0].u_queue.accept}),
  .free        ({gen_bank[7].u_queue.free, gen_bank[6].u_queue.free, gen_bank[5].u_queue.free,
                 gen_bank[4].u_queue.free, gen_bank[3].u_queue.free, gen_bank[2].u_queue.free,
                 gen_bank[1].u_queue.free, gen_bank[0].u_queue.free})
);

bind hhd_light_bank hhd_bank_probe u_bank_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .switch_epoch (switch_epoch),
  .sweep_busy   (sweep_busy),
  .sweep_ptr    (sweep_ptr),
  .take_head    (take_head),
  .take_sweep   (take_sweep),
  .take_read    (take_read),
  .head_stale   (head_stale),
  .head_word    (head_word),
  .write_valid  (write_valid),
  .write_word   (write_word),
  .write_epoch  (write_epoch)
);

bind hhd_sram_1r1w_128x64 hhd_sram_probe u_sram_probe (
  .clk          (clk),
  .test_enable  (test_enable),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .write_clk    (write_clk)
);

bind hhd_way hhd_way_probe u_way_probe (
  .clk                 (clk),
  .rst_sync_n          (rst_sync_n),
  .epoch               (epoch),
  .in_valid            (in_valid),
  .w3_epoch            (w3_epoch),
  .w3_miss             (w3_miss),
  .carried_hold        (carried_hold),
  .w1_valid            (w1_valid),
  .w1_index            (w1_index),
  .w1_bypass           (w1_bypass),
  .entry1_valid        (entry1_valid),
  .entry1_walk         (entry1_walk),
  .entry1_index        (entry1_index),
  .entry1_bypass       (entry1_bypass),
  .entry3_valid        (entry3_valid),
  .entry3_walk         (entry3_walk),
  .entry3_index        (entry3_index),
  .entry3_key          (entry3_key),
  .entry3_positive     (entry3_positive),
  .entry3_negative     (entry3_negative),
  .entry3_evicted      (entry3_evicted),
  .entry3_reported     (entry3_reported),
  .side_flag           (side_flag),
  .walk_load           (walk_load),
  .walk4_set           (walk4_set),
  .flag_cancel         (flag_cancel),
  .read_half0          (read_half0),
  .read_address0       (read_address0),
  .read_half1          (read_half1),
  .read_address1       (read_address1),
  .w3_valid            (w3_valid),
  .w3_index            (w3_index),
  .w3_bucket_key       (w3_bucket_key),
  .w3_bucket_positive  (w3_bucket_positive),
  .w3_bucket_negative  (w3_bucket_negative),
  .w3_bucket_evicted   (w3_bucket_evicted),
  .w3_bucket_reported  (w3_bucket_reported),
  .w3_walk_flag        (w3_walk_flag),
  .w4_write_half0      (w4_write_half0),
  .w4_write_half1      (w4_write_half1),
  .w4_index            (w4_index),
  .w4_key              (w4_key),
  .w4_positive         (w4_positive),
  .w4_negative         (w4_negative),
  .w4_evicted          (w4_evicted),
  .w4_reported         (w4_reported),
  .write_high0         (write_high0),
  .write_address_high0 (write_address_high0),
  .write_mask_high0    (write_mask_high0),
  .write_data_high0    (write_data_high0),
  .write_high1         (write_high1),
  .write_address_high1 (write_address_high1),
  .write_mask_high1    (write_mask_high1),
  .write_data_high1    (write_data_high1)
);

bind hhd_top hhd_probe_summary u_probe_summary (
  .clk (clk)
);
