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
