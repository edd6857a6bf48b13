// Heavy-hitter reference model

package hhd_model_pkg;

  localparam int PARTS = 4;
  localparam int WAY_SLOTS = 7;
  localparam int BUCKETS = 256;
  localparam int HISTORY = 32;
  localparam int EVENTS = 16384;
  localparam int ROW_POLY0 = 7;
  localparam int ROW_POLY1 = 8;
  localparam int VOTE_MAX = 24'hFFFFFF;

  class hhd_ref_model;

    // Way count, taken from the partition's STATUS register
    int heavy_ways = 6;

    typedef struct packed {
      longint    index;
      int        serial;
      bit [63:0] key;
      bit [23:0] count;
      bit [2:0]  way;
      bit [7:0]  bucket;
      bit        used;
      bit        voided;
      bit        optional;
      bit        settled;
      bit        walk;
    } report_event_t;

    typedef struct {
      longint    index;
      int        serial;
      bit        optional;
    } lost_entry_t;

    // Hash tables
    bit [15:0] poly [0:8];
    bit [15:0] key_column [0:8][0:63];
    bit [15:0] byte_table [0:8][0:7][0:255];

    // Heavy buckets
    bit [63:0] bucket_key [PARTS][WAY_SLOTS][BUCKETS];
    int        bucket_pos [PARTS][WAY_SLOTS][BUCKETS];
    int        bucket_neg [PARTS][WAY_SLOTS][BUCKETS];
    bit        bucket_flag [PARTS][WAY_SLOTS][BUCKETS];
    bit        bucket_live [PARTS][WAY_SLOTS][BUCKETS];
    bit        bucket_reported [PARTS][WAY_SLOTS][BUCKETS];
    int        bucket_serial [PARTS][WAY_SLOTS][BUCKETS];
    int        next_serial;

    // Bucket history for reads taken under traffic
    longint    history_index [PARTS][WAY_SLOTS][BUCKETS][HISTORY];
    bit [127:0] history_word [PARTS][WAY_SLOTS][BUCKETS][HISTORY];
    int        history_head [PARTS][WAY_SLOTS][BUCKETS];
    int        history_fill [PARTS][WAY_SLOTS][BUCKETS];

    // Partition registers and counters
    int        threshold [PARTS];
    longint    updates [PARTS];
    longint    light_requests [PARTS];
    longint    clear_index [PARTS];

    // Report events
    report_event_t events [PARTS][EVENTS];
    int        event_count [PARTS];
    int        last_match [PARTS][WAY_SLOTS];
    longint    ambiguous [PARTS];
    longint    walk_matches [PARTS];

    // Entries evicted while their report was due and not yet matched, that left the last way
    lost_entry_t lost [PARTS][$];

    // Light rows
    bit [7:0]  light_counter [2][8192];

    // Linear constraints on a key
    bit [63:0] constraint_mask [0:127];
    bit        constraint_value [0:127];
    int        constraint_count;

    // Serial CRC-16 over the key, most significant bit first
    function bit [15:0] crc16_serial(bit [63:0] key, bit [15:0] generator);
      bit [15:0] crc;
      bit        feedback;
      crc = 16'h0000;
      for (int i = 63; i >= 0; i--) begin
        feedback = crc[15] ^ key[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ generator;
        end
      end
      return crc;
    endfunction

    // Build the hash tables
    // The CRC from a zero start is linear in the key, so one table per key byte gives the same
    // hash in eight lookups, and the key columns let the solver below aim keys at buckets.
    function new();
      poly[0] = 16'h8005;
      poly[1] = 16'h1021;
      poly[2] = 16'h3D65;
      poly[3] = 16'h8BB7;
      poly[4] = 16'hA097;
      poly[5] = 16'hC867;
      poly[6] = 16'h0589;
      poly[ROW_POLY0] = 16'h755B;
      poly[ROW_POLY1] = 16'h5935;
      for (int h = 0; h < 9; h++) begin
        for (int i = 0; i < 64; i++) begin
          key_column[h][i] = crc16_serial(64'd1 << i, poly[h]);
        end
        for (int j = 0; j < 8; j++) begin
          for (int v = 0; v < 256; v++) begin
            bit [15:0] sum;
            sum = 16'h0000;
            for (int b = 0; b < 8; b++) begin
              if (v[b]) begin
                sum = sum ^ key_column[h][8 * j + b];
              end
            end
            byte_table[h][j][v] = sum;
          end
        end
      end
      reset_all();
    endfunction

    // Hash a key with one of the nine polynomials
    function bit [15:0] crc16(int hash, bit [63:0] key);
      bit [15:0] crc;
      crc = 16'h0000;
      for (int j = 0; j < 8; j++) begin
        crc = crc ^ byte_table[hash][j][key[8 * j +: 8]];
      end
      return crc;
    endfunction

    function bit [7:0] bucket_of(int way, bit [63:0] key);
      bit [15:0] crc;
      crc = crc16(way, key);
      return crc[7:0];
    endfunction

    function bit [12:0] light_address(int row, bit [63:0] key);
      bit [15:0] crc;
      crc = crc16(row == 0 ? ROW_POLY0 : ROW_POLY1, key);
      return crc[12:0];
    endfunction

    // Compare the table hash with the serial definition
    function int self_test(bit [63:0] seed);
      bit [63:0] key;
      int        faults;
      faults = 0;
      key = seed;
      for (int t = 0; t < 64; t++) begin
        key = key ^ (key << 13);
        key = key ^ (key >> 7);
        key = key ^ (key << 17);
        for (int h = 0; h < 9; h++) begin
          if (crc16(h, key) != crc16_serial(key, poly[h])) begin
            faults++;
          end
        end
      end
      return faults;
    endfunction

    // Clear state
    function void heavy_clear(int part, longint index);
      for (int w = 0; w < WAY_SLOTS; w++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          bucket_live[part][w][b] = 1'b0;
          bucket_reported[part][w][b] = 1'b0;
          history_fill[part][w][b] = 0;
        end
      end
      clear_index[part] = index;
    endfunction

    function void light_clear();
      for (int r = 0; r < 2; r++) begin
        for (int a = 0; a < 8192; a++) begin
          light_counter[r][a] = 8'd0;
        end
      end
    endfunction

    function void reset_all();
      for (int p = 0; p < PARTS; p++) begin
        heavy_clear(p, 0);
        threshold[p] = 0;
        updates[p] = 0;
        light_requests[p] = 0;
        event_count[p] = 0;
        ambiguous[p] = 0;
        walk_matches[p] = 0;
        lost[p].delete();
        for (int w = 0; w < WAY_SLOTS; w++) begin
          last_match[p][w] = -1;
        end
      end
      light_clear();
      next_serial = 1;
    endfunction

    // Entry image as the register interface shows it
    function bit [127:0] entry_image(int part, int way, int bucket);
      bit [127:0] image;
      image = 128'd0;
      if (way < heavy_ways && bucket_live[part][way][bucket]) begin
        image[63:0] = bucket_key[part][way][bucket];
        image[87:64] = bucket_pos[part][way][bucket][23:0];
        image[111:88] = bucket_neg[part][way][bucket][23:0];
        image[112] = bucket_flag[part][way][bucket];
        image[113] = bucket_reported[part][way][bucket];
        image[127] = 1'b1;
      end
      return image;
    endfunction

    // Record a bucket change for reads under traffic
    function void record_history(int part, int way, int bucket, longint index);
      int slot;
      slot = history_head[part][way][bucket];
      history_index[part][way][bucket][slot] = index;
      history_word[part][way][bucket][slot] = entry_image(part, way, bucket);
      history_head[part][way][bucket] = (slot + 1) % HISTORY;
      if (history_fill[part][way][bucket] < HISTORY) begin
        history_fill[part][way][bucket] = history_fill[part][way][bucket] + 1;
      end
    endfunction

    // Match a read taken while updates with indices in [low, high] were in flight
    // Returns 1 on a match, 0 on a mismatch, -1 when the history is too short to decide.
    function int window_match(int part, int way, int bucket, longint low, longint high,
                                        bit [127:0] seen, bit [127:0] mask);
      bit     before_found;
      longint before_index;
      int     fill;
      int     slot;
      bit [127:0] before_word;
      if (way >= heavy_ways) begin
        return (seen & mask) == 128'd0 ? 1 : 0;
      end
      if (clear_index[part] > low) begin
        return -1;
      end
      fill = history_fill[part][way][bucket];
      before_found = 1'b0;
      before_index = -1;
      before_word = 128'd0;
      for (int i = 0; i < fill; i++) begin
        slot = (history_head[part][way][bucket] + HISTORY - 1 - i) % HISTORY;
        if (history_index[part][way][bucket][slot] >= low && history_index[part][way][bucket][slot] <= high) begin
          if ((history_word[part][way][bucket][slot] & mask) == (seen & mask)) begin
            return 1;
          end
        end else if (history_index[part][way][bucket][slot] < low && !before_found) begin
          before_found = 1'b1;
          before_index = history_index[part][way][bucket][slot];
          before_word = history_word[part][way][bucket][slot];
        end
      end
      if (!before_found && fill == HISTORY) begin
        return -1;
      end
      return (before_word & mask) == (seen & mask) ? 1 : 0;
    endfunction

    // Record a report candidate; a walk candidate is one that only the report walk can make
    function void add_event(int part, int way, int bucket, longint index, bit walk = 1'b0);
      report_event_t entry;
      if (event_count[part] >= EVENTS) begin
        $display("MODEL ERROR: report event list full in partition %0d", part);
        return;
      end
      entry.index = index;
      entry.serial = bucket_serial[part][way][bucket];
      entry.key = bucket_key[part][way][bucket];
      entry.count = bucket_pos[part][way][bucket][23:0];
      entry.way = way[2:0];
      entry.bucket = bucket[7:0];
      entry.used = 1'b0;
      entry.voided = 1'b0;
      entry.optional = 1'b0;
      entry.settled = 1'b0;
      entry.walk = walk;
      events[part][event_count[part]] = entry;
      event_count[part] = event_count[part] + 1;
    endfunction

    // Report candidate of a bucket taken after the flip, which the model no longer holds
    function void add_candidate_event(int part, int way, bit [63:0] key, int count, longint index);
      report_event_t entry;
      if (event_count[part] >= EVENTS) begin
        $display("MODEL ERROR: report event list full in partition %0d", part);
        return;
      end
      entry.index = index;
      entry.serial = next_serial;
      next_serial = next_serial + 1;
      entry.key = key;
      entry.count = count[23:0];
      entry.way = way[2:0];
      entry.bucket = bucket_of(way, key);
      entry.used = 1'b0;
      entry.voided = 1'b0;
      entry.optional = 1'b0;
      events[part][event_count[part]] = entry;
      event_count[part] = event_count[part] + 1;
    endfunction

    function int sat24(int value);
      return value > VOTE_MAX ? VOTE_MAX : value;
    endfunction

    // Run one update through the way chain
    // A stop_way of 0 or more marks an update of the old epoch whose candidate reached that
    // way after the epoch flip: there it takes a bucket that stays stale and passes nothing on.
    function void process_update(input int part, input bit [63:0] key, input longint index,
                                  output bit passed, output bit [12:0] address0,
                                  output bit [12:0] address1, output bit [7:0] increment,
                                  input int stop_way = -1);
      bit [63:0] cand_key;
      int        cand_count;
      bit        moving;
      int        b;
      int        votes;
      bit [63:0] old_key;
      int        old_pos;
      int        w;
      int        cand_serial;
      bit        cand_due;
      cand_key = key;
      cand_count = 1;
      cand_serial = -1;
      cand_due = 1'b0;
      moving = 1'b1;
      passed = 1'b0;
      address0 = 13'd0;
      address1 = 13'd0;
      increment = 8'd0;
      updates[part] = updates[part] + 1;
      // Decide the pass inside the loop: Verilator 5.046 drops a test of the loop's own flag after it
      for (w = 0; w < heavy_ways; w++) begin
        if (!moving) begin
          continue;
        end
        if (w == stop_way) begin
          if (threshold[part] != 0 && cand_count >= threshold[part]) begin
            add_candidate_event(part, w, cand_key, cand_count, index);
          end
          moving = 1'b0;
          continue;
        end
        b = bucket_of(w, cand_key);
        if (!bucket_live[part][w][b]) begin
          bucket_key[part][w][b] = cand_key;
          bucket_pos[part][w][b] = cand_count;
          bucket_neg[part][w][b] = 0;
          bucket_flag[part][w][b] = 1'b0;
          bucket_live[part][w][b] = 1'b1;
          bucket_reported[part][w][b] = 1'b0;
          bucket_serial[part][w][b] = next_serial;
          next_serial = next_serial + 1;
          moving = 1'b0;
        end else if (bucket_key[part][w][b] == cand_key) begin
          bucket_pos[part][w][b] = sat24(bucket_pos[part][w][b] + cand_count);
          moving = 1'b0;
        end else begin
          votes = sat24(bucket_neg[part][w][b] + cand_count);
          if (longint'(votes) >= 8 * longint'(bucket_pos[part][w][b])) begin
            old_key = bucket_key[part][w][b];
            old_pos = bucket_pos[part][w][b];
            cand_serial = bucket_serial[part][w][b];
            cand_due = threshold[part] != 0 && old_pos >= threshold[part] && !bucket_reported[part][w][b];
            bucket_key[part][w][b] = cand_key;
            bucket_pos[part][w][b] = cand_count;
            bucket_neg[part][w][b] = 0;
            bucket_flag[part][w][b] = 1'b1;
            bucket_reported[part][w][b] = 1'b0;
            bucket_serial[part][w][b] = next_serial;
            next_serial = next_serial + 1;
            cand_key = old_key;
            cand_count = old_pos;
          end else begin
            bucket_neg[part][w][b] = votes;
          end
        end
        if (threshold[part] != 0 && bucket_pos[part][w][b] >= threshold[part] && !bucket_reported[part][w][b]) begin
          add_event(part, w, b, index);
        end
        record_history(part, w, b, index);
        if (moving && w == heavy_ways - 1) begin
          passed = 1'b1;
          if (cand_due) begin
            lost_entry_t entry;
            entry.index = index;
            entry.serial = cand_serial;
            entry.optional = 1'b0;
            lost[part].push_back(entry);
          end
        end
      end
      if (passed) begin
        address0 = light_address(0, cand_key);
        address1 = light_address(1, cand_key);
        increment = cand_count > 255 ? 8'd255 : cand_count[7:0];
        light_requests[part] = light_requests[part] + 1;
        light_add(0, address0, increment);
        light_add(1, address1, increment);
      end
    endfunction

    function void light_add(int row, bit [12:0] address, bit [7:0] increment);
      int sum;
      sum = int'(light_counter[row][address]) + int'(increment);
      light_counter[row][address] = sum > 255 ? 8'd255 : sum[7:0];
    endfunction

    // Light word as the register interface shows it (half 0: counters 0-3)
    function bit [31:0] light_word(int row, int bank, int word, int half);
      bit [31:0] value;
      for (int c = 0; c < 4; c++) begin
        value[8 * c +: 8] = light_counter[row][{bank[2:0], word[6:0], half[0], c[1:0]}];
      end
      return value;
    endfunction

    // Mark events near an interval boundary whose outcome depends on the cycle of the switch
    function void mark_optional(int part, longint from_index, longint to_index);
      for (int i = 0; i < event_count[part]; i++) begin
        if (events[part][i].index >= from_index && events[part][i].index < to_index) begin
          events[part][i].optional = 1'b1;
        end
      end
      foreach (lost[part][i]) begin
        if (lost[part][i].index >= from_index && lost[part][i].index < to_index) begin
          lost[part][i].optional = 1'b1;
        end
      end
    endfunction

    // Match a received report with the earliest open candidate of its way
    // A walk report can come after reports of younger crossings of the same way, so the search
    // starts at the way's first candidate. A candidate from outside an interval boundary is taken
    // only when no other fits. Once an entry is reported its candidates close, so a second report
    // of it matches nothing.
    function bit match_report(int part, int way, bit [63:0] key, bit [23:0] count);
      int found;
      found = -1;
      for (int pass = 0; pass < 2 && found < 0; pass++) begin
        for (int i = 0; i < event_count[part]; i++) begin
          if (events[part][i].way == way[2:0] && !events[part][i].used && !events[part][i].voided &&
              !events[part][i].settled && events[part][i].optional == pass[0] &&
              events[part][i].key == key && events[part][i].count == count) begin
            found = i;
            break;
          end
        end
      end
      if (found < 0) begin
        return 1'b0;
      end
      events[part][found].used = 1'b1;
      last_match[part][way] = found;

      // The walk may have made the report after this candidate's own test was deferred
      walk_matches[part] = walk_matches[part] + 1;

      // A later candidate of the same instance with the same count could have been the one sent
      for (int i = 0; i < event_count[part]; i++) begin
        if (i != found && events[part][i].serial == events[part][found].serial) begin
          if (i < found) begin
            events[part][i].settled = 1'b1;
          end else begin
            if (events[part][i].count == count && !events[part][i].voided) begin
              ambiguous[part] = ambiguous[part] + 1;
            end
            events[part][i].voided = 1'b1;
          end
        end
      end
      begin
        int b;
        b = events[part][found].bucket;
        if (bucket_live[part][way][b] && bucket_serial[part][way][b] == events[part][found].serial) begin
          bucket_reported[part][way][b] = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // A THRESHOLD write starts the walk, which reports every live entry at or above the new value
    function void threshold_walk(int part, int value, longint index);
      threshold[part] = value;
      if (value == 0) begin
        return;
      end
      for (int w = 0; w < heavy_ways; w++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          if (bucket_live[part][w][b] && !bucket_reported[part][w][b] && bucket_pos[part][w][b] >= value) begin
            add_event(part, w, b, index, 1'b1);
          end
        end
      end
    endfunction

    // Entries lost with their report: 0 sure, 1 only near an interval boundary
    function longint lost_tally(int part, int kind);
      longint total;
      total = 0;
      foreach (lost[part][i]) begin
        bit reported;
        reported = 1'b0;
        for (int e = 0; e < event_count[part]; e++) begin
          if (events[part][e].serial == lost[part][i].serial && events[part][e].used) begin
            reported = 1'b1;
          end
        end
        if (!reported && lost[part][i].optional == kind[0]) begin
          total++;
        end
      end
      return total;
    endfunction

    // Count candidates by outcome: 0 used, 1 open (deferred), 2 open and optional
    function longint event_tally(int part, int kind);
      longint total;
      total = 0;
      for (int i = 0; i < event_count[part]; i++) begin
        if (kind == 0 && events[part][i].used) begin
          total++;
        end else if (kind == 1 && !events[part][i].used && !events[part][i].voided && !events[part][i].optional &&
                     !events[part][i].walk) begin
          total++;
        end else if (kind == 2 && !events[part][i].used && !events[part][i].voided && events[part][i].optional &&
                     !events[part][i].walk) begin
          total++;
        end
      end
      return total;
    endfunction

    // Solve for a key that meets linear hash constraints
    function void constraints_clear();
      constraint_count = 0;
    endfunction

    function void constrain_bits(int hash, int low, int width, bit [15:0] value);
      for (int j = 0; j < width; j++) begin
        bit [63:0] mask;
        for (int i = 0; i < 64; i++) begin
          mask[i] = key_column[hash][i][low + j];
        end
        constraint_mask[constraint_count] = mask;
        constraint_value[constraint_count] = value[j];
        constraint_count = constraint_count + 1;
      end
    endfunction

    // Gaussian elimination over GF(2); free bits come from the seed
    function bit solve_key(bit [63:0] seed, output bit [63:0] key);
      bit [63:0] rows [0:127];
      bit        rhs [0:127];
      int        pivot_column [0:127];
      int        rank;
      int        pick;
      bit [63:0] swap_mask;
      bit        swap_value;
      for (int r = 0; r < constraint_count; r++) begin
        rows[r] = constraint_mask[r];
        rhs[r] = constraint_value[r];
      end
      rank = 0;
      for (int c = 0; c < 64; c++) begin
        if (rank >= constraint_count) begin
          break;
        end
        pick = -1;
        for (int r = rank; r < constraint_count; r++) begin
          if (rows[r][c]) begin
            pick = r;
            break;
          end
        end
        if (pick >= 0) begin
          swap_mask = rows[pick];
          swap_value = rhs[pick];
          rows[pick] = rows[rank];
          rhs[pick] = rhs[rank];
          rows[rank] = swap_mask;
          rhs[rank] = swap_value;
          for (int r = 0; r < constraint_count; r++) begin
            if (r != rank && rows[r][c]) begin
              rows[r] = rows[r] ^ rows[rank];
              rhs[r] = rhs[r] ^ rhs[rank];
            end
          end
          pivot_column[rank] = c;
          rank = rank + 1;
        end
      end
      for (int r = rank; r < constraint_count; r++) begin
        if (rhs[r]) begin
          key = 64'd0;
          return 1'b0;
        end
      end
      key = seed;
      for (int r = 0; r < rank; r++) begin
        key[pivot_column[r]] = 1'b0;
      end
      for (int r = 0; r < rank; r++) begin
        key[pivot_column[r]] = rhs[r] ^ (^(rows[r] & key));
      end
      return 1'b1;
    endfunction

  endclass

endpackage
