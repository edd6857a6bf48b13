# Routed ECO on the top

# Read the slow corner's libraries, so that buffers are known as such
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

# Route layers as in the flow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop on any router violation left
proc check_router_result {report} {
  set violations [llength [regexp -all -inline {violation type} [read [open $report]]]]
  puts "eco: $violations router violations left"
  if {$violations > 0} {
    error "eco: the router left $violations violations"
  }
}

# Bring back repeater chains that stand across a partition from both ends
# Timing-driven placement left a chain of two buffers and an inverter of
# u_channel0's credit logic in the north channel while its source and its load
# were in the south one, so the signal crossed the partition twice, and one
# crossing broke the 60 ps slew limit at sign-off (hhd_top run 23). Such a
# chain, or a single cell, goes back onto the line between its source and its
# loads.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend terms $iterm
    }
  }
  return $terms
}
proc is_repeater {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED" && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
                && [llength [signal_terms $inst in]] == 1 && [llength [signal_terms $inst out]] == 1}]
}
# The pins of a net other than those of one cell, ports included
proc other_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
# The repeater that alone loads a net, if the net has no port
proc next_repeater {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Whether every point lies a span or more above, or every one below, each cell
proc across {cells points span} {
  foreach inst $cells {
    set y [lindex [center_of $inst] 1]
    set above 0
    set below 0
    foreach point $points {
      set offset [expr {[lindex $point 1] - $y}]
      if {$offset >= $span} {
        incr above
      } elseif {$offset <= -$span} {
        incr below
      }
    }
    if {$above != [llength $points] && $below != [llength $points]} {
      return 0
    }
  }
  return [expr {[llength $points] > 0}]
}
set span [expr {int($::env(HHD_ECO_SPAN_UM) * $dbu)}]
set moved {}
set touched {}
set in_chain {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
  if {[dict exists $in_chain [$inst getName]]} continue
  set nets {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} continue

  # A chain starts at a repeater whose input is not the only load of another
  if {[is_repeater $inst]} {
    set input [[lindex [signal_terms $inst in] 0] getNet]
    set driver [lmap term [$input getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $driver] == 1 && [is_repeater [lindex $driver 0]] && [next_repeater $input] ne ""} continue
    set chain [list $inst]
    set output [[lindex [signal_terms $inst out] 0] getNet]
    while {[set next [next_repeater $output]] ne "" && [lsearch -exact $chain $next] < 0} {
      lappend chain $next
      set output [[lindex [signal_terms $next out] 0] getNet]
    }
    set sources [other_points $input $inst]
    set loads [other_points $output [lindex $chain end]]
    set nets [list $input $output]
    foreach cell $chain {
      dict set in_chain [$cell getName] 1
      lappend nets [[lindex [signal_terms $cell out] 0] getNet]
    }
  } else {
    set chain [list $inst]
    set sources {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend nets $net
      lappend sources {*}[other_points $net $inst]
    }
    set loads $sources
  }

  # Move each run of the chain that stands across a partition from the cells
  # or pins on both sides of it, spread on the line between them
  set count [llength $chain]
  set first 0
  while {$first < $count} {
    set found 0
    for {set last [expr {$count - 1}]} {$last >= $first} {incr last -1} {
      set run [lrange $chain $first $last]
      if {$first == 0} {
        set before $sources
      } else {
        set before [list [center_of [lindex $chain [expr {$first - 1}]]]]
      }
      if {$last == $count - 1} {
        set after $loads
      } else {
        set after [list [center_of [lindex $chain [expr {$last + 1}]]]]
      }
      if {[across $run [concat $before $after] $span]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr first
      continue
    }
    set start [list [median [lmap point $before { lindex $point 0 }]] [median [lmap point $before { lindex $point 1 }]]]
    set end [list [median [lmap point $after { lindex $point 0 }]] [median [lmap point $after { lindex $point 1 }]]]
    set length [llength $run]
    set step 0
    foreach cell $run {
      incr step
      set x [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $step / ($length + 1)}]
      set y [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $step / ($length + 1)}]
      puts [format "eco: %s (%s) at (%.1f, %.1f) stands across a partition from both its sides, moved to (%.1f, %.1f)" \
        [$cell getName] [[$cell getMaster] getName] {*}[lmap value [center_of $cell] { expr {$value / double($dbu)} }] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set box [$cell getBBox]
      $cell setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      lappend moved [$cell getName]
    }
    foreach net $nets {
      lappend touched [$net getName]
    }
    set first [expr {$last + 1}]
  }
}
puts "eco: [llength $moved] cells brought back across a partition"

# Find the nets whose pins lie on both sides of a partition
# Over a partition only M7 is open, and no repeater can stand there, so such a
# net crosses the 143 um in one M7 wire. At the minimum width two of them broke
# the 60 ps slew limit at sign-off (hhd_top run 13). At twice the width, one
# 151 um crossing from a BUFx16f still read 60.47 ps (hhd_top run 22), so
# they get three times the width and twice the spacing.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set y [lindex [$inst getLocation] 1]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low ne "" && $high - $low >= $span} {
    lappend wide_nets $net
  }
}
puts "eco: [llength $wide_nets] nets span [format %.1f $::env(HHD_ECO_SPAN_UM)] um or more across a partition"

# Check the span setting against the partitions, since a layout may have no such net
set tallest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set tallest [expr {max($tallest, [$box yMax] - [$box yMin])}]
}
if {$tallest < $span} {
  error "eco: no partition is [format %.1f $::env(HHD_ECO_SPAN_UM)] um tall; the span setting does not match the layout"
}

# Find the repeater chains into partition inputs that run far off their line
# Timing-driven placement can pull a chain of buffers and inverters from its
# register toward the center and back, so a 40 um connection took 480 ps and
# missed setup by 61 ps (hhd_top run 17). Such a chain loses its buffers and
# its inverters stand evenly on the line from the register to the pin.
# A chain counts as a detour when it is more than twice the straight length
# plus 40 um. It keeps one buffer for each 50 um of the straight length.
set detour_factor 2
set detour_slack [expr {40 * $dbu}]
set buffer_reach [expr {50 * $dbu}]
set removed {}
set chains 0
foreach part [$block getInsts] {
  if {![string match u_part* [$part getName]]} continue
  foreach iterm [$part getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    # Walk back through repeaters that drive only the next stage, to the
    # first cell that is no repeater or that drives more than one load
    set chain {}
    set source ""
    while {1} {
      set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
        break
      }
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x} $master] || [llength [$net getITerms]] != 2} {
        set source $inst
        break
      }
      lappend chain $inst
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set net [[lindex $inputs 0] getNet]
    }
    if {$source eq "" || [llength $chain] == 0} continue

    # Compare the chain's length with the straight connection
    set points [list $pin]
    foreach inst $chain {
      lappend points [center_of $inst]
    }
    lappend points [center_of $source]
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      incr length [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]
    }
    set direct [distance $pin [center_of $source]]
    if {$length <= $detour_factor * $direct + $detour_slack} continue

    # Take the surplus buffers out and spread the rest along the line
    incr chains
    set keep_buffers [expr {$direct / $buffer_reach}]
    set kept {}
    foreach inst [lreverse $chain] {
      if {[string match INVx* [[$inst getMaster] getName]]} {
        lappend kept $inst
      } elseif {$keep_buffers > 0} {
        lappend kept $inst
        incr keep_buffers -1
      }
    }
    set start [center_of $source]
    set count [llength $kept]
    set step 0
    foreach inst $kept {
      incr step
      set x [expr {[lindex $start 0] + ([lindex $pin 0] - [lindex $start 0]) * $step / ($count + 1)}]
      set y [expr {[lindex $start 1] + ([lindex $pin 1] - [lindex $start 1]) * $step / ($count + 1)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
    foreach inst $chain {
      foreach term [$inst getITerms] {
        set chain_net [$term getNet]
        if {$chain_net ne "NULL" && [$chain_net getSigType] eq "SIGNAL"} {
          lappend touched [$chain_net getName]
        }
      }
      if {[lsearch -exact $kept $inst] < 0} {
        lappend removed [$inst getName]
      }
    }
    puts [format "eco: %s/%s: %d repeaters over %.1f um for %.1f um from %s, %d out, %d on the line" \
      [$part getName] [[$iterm getMTerm] getName] [llength $chain] [expr {$length / double($dbu)}] \
      [expr {$direct / double($dbu)}] [$source getName] [expr {[llength $chain] - $count}] $count]
  }
}
puts "eco: $chains chains into partition inputs straightened, [llength $removed] repeaters out, [llength $moved] moved"

# Legalize the moved inverters alone
# The fillers go first so that the inverters find room, and every other cell
# is locked while the placer works.
remove_fillers
global_route -start_incremental
if {[llength $removed]} {
  remove_buffers {*}$removed
  set left [lmap name $removed { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
  if {[llength $left]} {
    error "eco: [llength $left] of [llength $removed] buffers stayed in ([lrange $left 0 4])"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Widen the nets across a partition, and route every touched net again
create_ndr -name over_partition -width {M7 *3} -spacing {M7 *2}
foreach net $wide_nets {
  puts "eco: [$net getName] gets the wide rule"
  assign_ndr -ndr over_partition -net [$net getName]
  lappend touched [$net getName]
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1
check_router_result $::env(HHD_ECO_DRC)

# Fill the rows again and connect the supplies
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect
check_router_result $::env(HHD_ECO_DRC)
write_db $::env(HHD_ECO_DB)
