# Routed ECO: hold buffers that ports do not need
#
# The flow repairs hold with the slow and the fast corner loaded in one
# session. There the port budgets count from a register chosen for both
# corners at once, whose fast-corner arrival lies 29 ps later than that of the
# register chosen with the fast corner alone, as sign-off and the flat timing
# check load it. On the partitions' scan_out paths the flow therefore strings
# up to nine hold buffers between the partition pin and the port, each of
# which costs about twice at SS what it gives at FF, and the paths miss setup
# at SS when timed with the slow corner alone (hhd_top run 15).
#
# The update and scan inputs into the partitions get the same treatment. The
# flow pads them for hold to the partitions' pins at both corners at once, and
# left up to 34 ps of hold slack at FF on the update inputs, while flat timing
# missed setup at SS on them by 26 ps (hhd_top run 18), and on the scan inputs
# by 18 ps once the update inputs met. Flat timing reads these paths about
# 25 ps worse than the top alone, because their reference register lies in
# another partition, on a clock branch of its own, so the inputs have a setup
# target of their own. rpt_ready is walked as well: the flow strings hold
# buffers on it ahead of its first fork, and in a trial layout it missed setup
# at SS by 67 ps with 26 ps of hold slack left at FF.
#
# The script runs in three sessions (HHD_ECO_STEP):
#   measure, with HHD_ECO_CORNER slow: setup slack of every output port and
#     of each input port named by HHD_ECO_INPUT_PORTS;
#   measure, with HHD_ECO_CORNER fast: hold slack of those ports, and the
#     hold buffers in a chain between each port and its register or
#     partition pin, with their fast-corner delays;
#   edit: for each port under the setup target, take out the hold buffers
#     nearest the port as long as the fast corner keeps the hold margin, put
#     one hold buffer ahead of each output below the hold floor, then route
#     the changed nets again.
# Both corners are timed one to a session, on extracted wires, under the
# layout constraints (HHD_ECO_SDC), which keep their 40 ps output hold margin.
# The partition runs it too, with no views (HHD_ECO_VIEWS empty), on its
# update inputs only: there the flow left 30 ps of hold slack at FF on
# upd_key while they missed setup at SS by up to 12.8 ps (hhd_part run 25).

set step $::env(HHD_ECO_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set measure_file [file join $::env(HHD_ECO_REPORTS) eco_port_hold]

# Load one corner and time it on the extracted wires
proc load_corner {corner} {
  global platform
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${kit_corner}_nldm_2*.lib*]] {
      read_liberty $library
    }
  }
  if {$::env(HHD_ECO_VIEWS) ne ""} {
    read_liberty $::env(HHD_ECO_VIEWS)/hhd_part_$corner.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $::env(HHD_ECO_DB)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $corner
  source $::env(HHD_ECO_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  source $platform/setRC.tcl
  # The timer takes an extraction only as SPEF, so it is written and read back
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(HHD_ECO_REPORTS) eco_port_hold_$corner.spef]
  write_spef $spef
  read_spef $spef
}

# The buffer that drives a net and feeds nothing else
proc buffer_driving {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [get_cells -of_objects $drivers]
  if {![string match BUFx* [get_property $inst ref_name]]} {
    return ""
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] + [llength $ports] != 1} {
    return ""
  }
  return $inst
}

# The buffer that a net alone feeds, the net driven by nothing else
proc buffer_fed_by {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]] > 1} {
    return ""
  }
  set inst [get_cells -of_objects $loads]
  if {![string match BUFx* [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

# Append a hold buffer's delay to the chain: at SS the smaller of rise and
# fall (what setup gains at least), at FF the larger (what hold loses at most)
proc chain_delay {inst corner side} {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $out arrival_${side}_$edge] - [get_property $in arrival_${side}_$edge]}]
  }
  return [format %.2f [expr {$corner eq "slow" ? [tcl::mathfunc::min {*}$delays] : [tcl::mathfunc::max {*}$delays]}]]
}

if {$step eq "measure"} {
  set corner $::env(HHD_ECO_CORNER)
  load_corner $corner
  set stream [open $measure_file.$corner w]
  foreach port [lsort [lmap p [get_ports -filter "direction == output"] { get_name $p }]] {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $side -to [get_ports $port]]
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    # Walk back from the port through its buffers and list the hold buffers
    # among them, nearest first, each with its delay: at SS the smaller of
    # rise and fall (what setup gains at least), at FF the larger (what hold
    # loses at most). Other buffers on the way, from port and setup repair,
    # are passed over and stay.
    set chain {}
    set net [get_nets -of_objects [get_ports $port]]
    while {[set inst [buffer_driving $net]] ne ""} {
      set out [get_pins -of_objects $inst -filter "direction == output"]
      set in [get_pins -of_objects $inst -filter "direction == input"]
      set net [get_nets -of_objects $in]
      if {![string match hold* [get_name $inst]]} {
        continue
      }
      lappend chain [get_name $inst] [chain_delay $inst $corner $side]
    }
    puts $stream [list $port [format %.2f $slack] $chain]
  }

  # Walk forward from each named input through its buffers in the same way
  set inputs [get_ports -quiet -filter "direction == input" $::env(HHD_ECO_INPUT_PORTS)]
  if {![llength $inputs]} {
    error "eco_port_hold: no input port matches '$::env(HHD_ECO_INPUT_PORTS)'"
  }
  foreach port [lsort [lmap p $inputs { get_name $p }]] {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $side -from [get_ports $port]]
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set chain {}
    set net [get_nets -of_objects [get_ports $port]]
    while {[set inst [buffer_fed_by $net]] ne ""} {
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      if {[string match hold* [get_name $inst]]} {
        lappend chain [get_name $inst] [chain_delay $inst $corner $side]
      }
    }
    puts $stream [list $port [format %.2f $slack] $chain]
  }
  close $stream
  puts "eco_port_hold: $corner slacks of the output ports and [llength $inputs] input ports in $measure_file.$corner"
  exit 0
}

if {$step ne "edit"} {
  error "eco_port_hold: unknown step '$step'"
}

# Choose the buffers to take out
set output_target $::env(HHD_ECO_SETUP_TARGET_PS)
set input_target $::env(HHD_ECO_INPUT_SETUP_TARGET_PS)
set output_keep $::env(HHD_ECO_HOLD_KEEP_PS)
set input_keep $::env(HHD_ECO_INPUT_HOLD_KEEP_PS)
foreach corner {slow fast} {
  if {![file readable $measure_file.$corner]} {
    error "eco_port_hold: no $corner measurement ($measure_file.$corner)"
  }
  set stream [open $measure_file.$corner]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port slack chain
    dict set measured $port $corner $slack
    dict set measured $port chain_$corner $chain
  }
  close $stream
}
# Outputs below the hold floor at FF get one more hold buffer where setup at
# SS has room for it. Flat timing counts the port budgets from a register near
# the mean clock arrival of every register, the partitions' included, which
# lay 20 ps after the top's own mean at FF and shares less of the tree with
# the launching registers. It read output hold 9 to 15 ps below what this
# session reads with the layout's 40 ps margin: -0.51 ps on scan_out[32]
# with 8.9 ps here (hhd_top run 24), +1.47 ps on rpt_data[69] with 16.1 ps
# (hhd_top run 26). A 55 ps margin in the layout instead strung more hold
# buffers beside the report merge and cost it 41 ps of setup (hhd_top run 25).
set hold_floor $::env(HHD_ECO_HOLD_FLOOR_PS)
set pad_setup [expr {$output_target + $::env(HHD_ECO_PAD_SETUP_PS)}]
set removed {}
set padded {}
set log [open $measure_file.edit w]
dict for {port data} $measured {
  if {![dict exists $data slow] || ![dict exists $data fast]} {
    continue
  }
  set setup [dict get $data slow]
  set hold [dict get $data fast]
  set input 0
  foreach pattern $::env(HHD_ECO_INPUT_PORTS) {
    if {[string match $pattern $port]} {
      set input 1
    }
  }
  if {!$input && $hold < $hold_floor && $setup >= $pad_setup} {
    puts $log [format "%-14s setup %7.2f ps at SS, hold %7.2f ps at FF: one hold buffer in" $port $setup $hold]
    lappend padded $port
    continue
  }
  set setup_target [expr {$input ? $input_target : $output_target}]
  set hold_keep [expr {$input ? $input_keep : $output_keep}]
  if {$setup >= $setup_target} {
    continue
  }
  # Take buffers out from the port back until setup reaches its target, as
  # far as the fast corner's hold slack above the margin allows
  set budget [expr {$hold - $hold_keep}]
  set slow_delays [dict get $data chain_slow]
  set taken {}
  set given 0.0
  set gained 0.0
  foreach {inst delay} [dict get $data chain_fast] {
    if {$setup + $gained >= $setup_target || $given + $delay > $budget} {
      break
    }
    if {![dict exists $slow_delays $inst]} {
      error "eco_port_hold: $inst is in the fast chain of $port but not in the slow one"
    }
    lappend taken $inst
    set given [expr {$given + $delay}]
    set gained [expr {$gained + [dict get $slow_delays $inst]}]
  }
  puts $log [format "%-14s setup %7.2f ps at SS, hold %7.2f ps at FF: %d of %d hold buffers out, %.2f ps less at FF, %.2f ps more setup at SS" \
    $port $setup $hold [llength $taken] [expr {[llength [dict get $data chain_fast]] / 2}] $given $gained]
  lappend removed {*}$taken
}
close $log
puts [read [open $measure_file.edit]]
if {![llength $removed] && ![llength $padded]} {
  puts "eco_port_hold: no port needs a change"
  exit 0
}

# Take them out and route the changed nets again
# remove_buffers with no instance would strip every buffer, so the list is
# checked to hold only the chosen hold buffers.
# The cells' libraries tell the buffers; the slow corner's serve
set kit_libraries {}
foreach flavour {LVT SLVT} {
  lappend kit_libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
if {$::env(HHD_ECO_VIEWS) ne ""} {
  lappend kit_libraries $::env(HHD_ECO_VIEWS)/hhd_part_slow.lib
}
foreach library [concat $kit_libraries [list $platform/lib/NLDM/fakeregfile_128x64.lib]] {
  read_liberty $library
}
read_db $::env(HHD_ECO_DB)
set block [ord::get_db_block]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set touched {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match hold* $name]} {
    error "eco_port_hold: no hold buffer $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
remove_fillers
global_route -start_incremental
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set left [lmap name $removed { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
if {[llength $left]} {
  error "eco_port_hold: [llength $left] of [llength $removed] hold buffers stayed in ([lrange $left 0 4])"
}

# Put a hold buffer ahead of the buffer that drives each padded output, beside it
set added {}
foreach port $padded {
  set bterm [$block findBTerm $port]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
    error "eco_port_hold: $port is not driven by a buffer"
  }
  set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  lappend touched [[$input getNet] getName]
  set box [$driver getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$input getNet] getName] \
    -load_pins [list [$driver getName]/[[$input getMTerm] getName]] -location $location -buffer_name hold_port -net_name hold_port_net]
  lappend added [sta::sta_to_db_inst $buffer]
}

# Legalize the new buffers alone
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

# Fill the places of the removed buffers and connect the new cells' supplies
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect
set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco_port_hold: [llength $removed] hold buffers out, [llength $padded] in, $violations router violations left"
if {$violations > 0} {
  error "eco_port_hold: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
