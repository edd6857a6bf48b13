# Clock transition repair on the routed top, the first step of the routed ECO
#
# The tree builder aims its slew at the register pins, and some of its upper
# levels cross 60 to 70 um of the south channel, where their loads reach 35 to
# 45 ps on the extracted wires against the SDC's 35 ps clock-path limit. The
# repairs that follow take no heed of that limit. Each round here takes the
# driver of every clock net whose worst load passes the aim one size up,
# within its own Vt, until none passes or the largest size is reached; a net
# still over at the largest size, or driven by a cell of the trunk, which keeps
# its size, gets a buffer of the largest size halfway to each load that lies
# farther than a third of the net's reach. The aim keeps 4 ps of the limit in
# hand for the rerouted wires and for sign-off's extraction. It runs before
# the port hold and the last repair, so that they time the clocks as they stay.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $::env(HHD_ECO_VIEWS)/hhd_part_slow.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HHD_ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Route layers as in the flow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the nets of markers that the flow's route left again, each time
# with another seed of the router's choices. Two read-data pins of a light
# bank's SRAM kept three end-of-line markers on M5 through the route's own
# finish in hhd_top run 56, where a second route of their two nets with seed 3
# in a session of their own cleared them.
set marker_report [file join $::env(HHD_ECO_REPORTS) 5_eco_route_markers.rpt]
detailed_route -check_only -output_drc $marker_report -verbose 0
set left [llength [regexp -all -inline {violation type} [read [open $marker_report]]]]
for {set seed 1} {$left > 0 && $seed <= 8} {incr seed} {
  set stream [open $marker_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
  close $stream
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $marker_report -droute_end_iter 64 -verbose 1 -or_seed $seed
  set left [llength [regexp -all -inline {violation type} [read [open $marker_report]]]]
  puts "eco_clock: [llength $names] nets of the route's markers routed again with seed $seed, $left markers left"
}

# Time the routed top at SS on its extracted wires
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
source $::env(HHD_ECO_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(HHD_ECO_REPORTS) eco_clock.spef]
write_spef $spef
read_spef $spef

set clock_slew_aim $::env(HHD_ECO_CLOCK_SLEW_AIM_PS)
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Worst slew at a clock net's loads, in ps
proc clock_net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Clock nets over the aim, each with its driver and worst load slew
proc clock_nets_over {aim} {
  upvar block block
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} continue
    set slew [clock_net_slew $net]
    if {$slew > $aim} {
      lappend over [list $net $driver $slew]
    }
  }
  return $over
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set sized 0
set inserted 0
set left {}
for {set round 1} {$round <= 8} {incr round} {
  set over [clock_nets_over $clock_slew_aim]
  if {[llength $over] == 0} break
  set changes 0
  set left {}
  foreach entry $over {
    lassign $entry net driver slew
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
      lappend left [format "%s at %.1f ps, driver %s (%s) is no buffer" [$net getName] $slew [$inst getName] $master]
      continue
    }
    set at [lsearch -exact $clock_sizes $size]
    if {![$inst isDoNotTouch] && $at >= 0 && $at < [llength $clock_sizes] - 1} {
      set larger [[ord::get_db] findMaster "[lindex $clock_sizes [expr {$at + 1}]]_ASAP7_75t_$flavour"]
      puts [format "eco_clock: round %d, %s at %.1f ps: %s from %s to %s" $round [$net getName] $slew \
        [$inst getName] $master [$larger getName]]
      $inst swapMaster $larger
      incr sized
      incr changes
      continue
    }
    # At the largest size, or held as the trunk's cells are: buffer the far
    # loads halfway from the driver
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set reach 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      set reach [expr {max($reach, $distance)}]
      lappend far [list $term $lx $ly $distance]
    }
    set count 0
    foreach entry2 $far {
      lassign $entry2 term lx ly distance
      if {$distance < $reach / 3.0} continue
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      # A trunk cell as the load is held untouched, so it is freed for the
      # buffer in front of it alone
      set load [$term getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      insert_buffer -buffer_cell [lindex $clock_sizes end]_ASAP7_75t_$flavour -load_pins $pin \
        -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
        -buffer_name clock_slew_buffer
      $load setDoNotTouch $held
      incr count
    }
    puts [format "eco_clock: round %d, %s at %.1f ps: %d buffers ahead of its far loads" $round [$net getName] $slew $count]
    incr inserted $count
    incr changes $count
  }
  if {$changes == 0} break
}
foreach line $left {
  puts "eco_clock: left $line"
}
puts "eco_clock: $sized clock buffer sizes raised, $inserted clock buffers added"

# Balance the top's registers against the partitions' again on the routed
# wires. The tree step balances them on the placement's estimates, where the
# partitions' registers came out 15 ps earlier than the top's own once routed
# (hhd_top run 55). The port budgets count from the top's mean register
# arrival when the top is timed alone and from the partitions' when the
# levels are timed flat, so on the port paths the two disagree by that gap.
# The delay buffers of the tree step's chain change one at a time, the
# change that leaves the least gap first, until it is within 2 ps.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "eco_clock: no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
set stream [open $::env(HHD_PARTITION_LATENCY)]
if {![regexp -line {^clock_latency_ps\s+([0-9.eE+-]+)\s*$} [read $stream] -> partition_insertion]} {
  error "eco_clock: no clock_latency_ps in $::env(HHD_PARTITION_LATENCY)"
}
close $stream
set partition_pins [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "hhd_part" ? "[$inst getName]/clk" : [continue]}
}]
proc balance_gap {} {
  upvar partition_pins partition_pins partition_insertion partition_insertion
  set partitions 0.0
  foreach pin $partition_pins {
    set partitions [expr {$partitions + [clock_arrival $pin clk] / [llength $partition_pins]}]
  }
  expr {[mean_clock_arrival clk slow] - $partitions - $partition_insertion}
}
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_top_delay_* [$inst getName]] ? $inst : [continue]}
}]]
set gap [balance_gap]
puts [format "eco_clock: top registers %.1f ps after the partitions' (insertion %.1f ps), %d delay buffers" \
  $gap $partition_insertion [llength $chain]]
# The chain feeds every register of the top's core tree and no partition, so
# the spine driver's output stands for their mean while the chain alone
# changes. Its input does not: a smaller buffer ahead of it arrives earlier
# there and later after it.
set probe_start [clock_arrival clock_spine/Y clk]
set gap_start $gap
proc chain_gap {} {
  upvar probe_start probe_start gap_start gap_start
  expr {$gap_start + [clock_arrival clock_spine/Y clk] - $probe_start}
}

# A top that comes more than 5 ps early gets one more delay buffer of the
# chain's kind ahead of the spine driver, since every other size and Vt of the chain's
# buffers is faster. Top run 57 came out with its registers 9.6 ps
# ahead of the partitions'. The swaps below then take back the excess.
set early_limit 5.0
if {[llength $chain] && $gap < -$early_limit} {
  set spine_input [[$block findInst clock_spine] findITerm A]
  set feed [$spine_input getNet]
  lassign [[$block findInst clock_spine] getLocation] spine_x spine_y
  set name clock_top_delay_[llength $chain]
  set inst [odb::dbInst_create $block [[lindex $chain 0] getMaster] $name]
  $inst setLocation $spine_x [expr {$spine_y + round($dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $feed
  set held [[$block findInst clock_spine] isDoNotTouch]
  [$block findInst clock_spine] setDoNotTouch 0
  $spine_input disconnect
  $spine_input connect $output
  [$block findInst clock_spine] setDoNotTouch $held
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend chain $inst
  set gap [chain_gap]
  puts [format "eco_clock: %s added, top registers %.1f ps after the partitions'" $name $gap]
}
# Each step gives one delay buffer another size or Vt no wider than it has,
# so that no cell moves: the wider sizes moved neighbours in hhd_top run 56
# and left router markers that a second route did not clear
set step_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8} {
  foreach flavour {L SL} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} {
      lappend step_masters $master
    }
  }
}
set balanced 0
while {[llength $chain] && abs($gap) > 2.0 && $balanced < 4 * [llength $chain]} {
  # Try every other master no wider on each buffer and keep the change that
  # brings the gap nearest zero
  set best ""
  foreach inst $chain {
    set old [$inst getMaster]
    foreach master $step_masters {
      if {$master eq $old || [$master getWidth] > [$old getWidth]} continue
      $inst setDoNotTouch 0
      $inst swapMaster $master
      set trial [chain_gap]
      $inst swapMaster $old
      $inst setDoNotTouch 1
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $inst $trial [$master getName]]
      }
    }
  }
  if {$best eq "" || abs([lindex $best 1]) >= abs($gap)} break
  lassign $best inst gap master
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
  incr balanced
  puts [format "eco_clock: %s to %s, top registers %.1f ps after the partitions'" [$inst getName] $master $gap]
}
if {$balanced} {
  puts [format "eco_clock: %d delay buffers resized, top registers %.1f ps after the partitions'" $balanced [balance_gap]]
}

# Legalize only the changed cells, and reroute their nets
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_clock: [llength $changed] cells changed on [dict size $nets] nets"
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the supplies
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect

# Stop on any router violation left
set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco_clock: $violations router violations left"
if {$violations > 0} {
  error "eco_clock: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
