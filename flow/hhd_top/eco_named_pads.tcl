# Named hold pads and hold buffers taken off, from sign-off readings of top runs 43 to 49
#
# These lines ran inside eco_repair.tcl, after its scan-output swap, in the
# builds up to top run 54 (commit 6caca2f). They name pins of that layout,
# read from its sign-off and flat timing. The flat step of the routed ECO
# (eco_flat.tcl) now measures every port and end in both views and pads or
# unpads them itself, so the build no longer runs them.

# Pad the hold misses that sign-off reads and this session cannot time
# This session times SS alone. Sign-off of hhd_top run 48 read hold at FF
# -14.72 to -1.13 ps on 15 link stage registers of the AXI bridge's requests,
# whose setup at SS had 140 ps or more in hand, and hold at SS -0.14 ps on one
# scan input of the report merge's queues, and on run 49 timing under the
# functional constraints at FF read hold -0.41 ps on u_part1's upd_key[37]
# (setup 89 ps at SS). A BUFx2 adds about 9.5 ps at FF and 20 ps at SS. Each
# pin gets the given number of delay buffers. The pads that sign-off of run 43
# asked for on the report merge's rpt_valid (2) and rpt_sent (1) are gone: in
# run 48 they held 58 and 45 ps of hold at SS with them, and cost setup
# -38.6 and -16.4 ps there. The two update inputs of u_part1 that run 43 asked
# for keep theirs.
set hold_pads {
  {u_part1/upd_key[11]} 1
  {u_part1/upd_key[4]} 1
  {u_part1/upd_key[37]} 1
  {u_link_stage0.hub_addr[17]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[29]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[6]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[31]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[16]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[0]$_DFF_P_/D} 2
  {u_link_stage0.hub_addr[14]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[20]$_DFF_P_/D} 2
  {u_link_stage0.hub_addr[4]$_DFF_P_/D} 2
  {u_link_stage0.hub_wdata[2]$_DFF_P_/D} 2
  {u_link_stage0.hub_addr[3]$_DFF_P_/D} 1
  {u_link_stage0.hub_wdata[22]$_DFF_P_/D} 1
  {u_link_stage0.hub_wdata[1]$_DFF_P_/D} 1
  {u_link_stage0.hub_wdata[25]$_DFF_P_/D} 1
  {u_link_stage0.hub_addr[15]$_DFF_P_/D} 1
  {u_report_merge.gen_queue[3].store[5][31]$_DFFE_PP_/SI} 1
}
set dbu [$block getDbUnitsPerMicron]
set padded 0
foreach {pin_name count} $hold_pads {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco_repair: no single pin $pin_name to pad"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_pad
    incr padded
  }
}
puts "eco_repair: $padded hold pads on [expr {[llength $hold_pads] / 2}] pins"

# Take one hold buffer off the outputs that flat timing reads short of setup
# Their reference register lies in a partition. Flat timing of hhd_top run 43
# read setup -2.57 ps and -2.11 ps at SS on rpt_data[72] and [69], and under
# 3.5 ps on [67] and [66], where hold at FF had 24 ps or more in hand, about
# twice what one of their hold buffers adds there.
set unpad_ports {rpt_data[72] rpt_data[69] rpt_data[67] rpt_data[66]}
set neighbours {}
foreach port_name $unpad_ports {
  set net [[$block findBTerm $port_name] getNet]
  set removed 0
  while {!$removed} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {[string match hold* [$driver getName]]} {
      foreach term [concat [$input getITerms] [$net getITerms]] {
        if {[$term getInst] ne $driver} {
          lappend neighbours [[$term getInst] getName]
        }
      }
      dict unset before [$driver getName]
      remove_buffers [list [sta::db_inst_to_sta $driver]]
      set removed 1
    } else {
      set net $input
    }
  }
  if {!$removed} {
    error "eco_repair: no hold buffer ahead of $port_name"
  }
}
puts "eco_repair: one hold buffer taken off each of [llength $unpad_ports] outputs"

