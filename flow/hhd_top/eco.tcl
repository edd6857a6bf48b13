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

# Find the nets whose pins lie on both sides of a partition
# Over a partition only M7 is open, and no repeater can stand there, so such a
# net crosses the 143 um in one M7 wire. At the minimum width two of them broke
# the 60 ps slew limit at sign-off (hhd_top run 13). At twice the width, one
# 151 um crossing from a BUFx16f still read 60.47 ps (hhd_top run 22), so
# they get three times the width and twice the spacing.
set span [expr {int($::env(HHD_ECO_SPAN_UM) * $dbu)}]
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
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# A chain counts as a detour when it is more than twice the straight length
# plus 40 um. It keeps one buffer for each 50 um of the straight length.
set detour_factor 2
set detour_slack [expr {40 * $dbu}]
set buffer_reach [expr {50 * $dbu}]
set removed {}
set moved {}
set touched {}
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
