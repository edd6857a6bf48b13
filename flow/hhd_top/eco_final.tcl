# Last setup repair on the routed top, after the last repair's routing
#
# The last repair (eco_repair.tcl) sizes and pads on the wires that it starts
# from, and its routing moves some ends again: on run 49 the flow gate, whose
# timing matched sign-off's on run 48, read setup -5.1 ps at SS on the report
# merge's spare_valid and -1.4 ps on one of its clock gate enables, both from
# rpt_ready behind hold buffers with 22 ps and more of hold in hand, and
# -1.2 ps on a light row's lane entry. This session's extraction reads up to
# 6 ps more setup slack than the flow gate's (run 51: +2.4 ps here against
# -3.0 ps there), so its setup aim is 10 ps. This step
# times the routed top at SS on its extracted wires, then, on each path that
# misses the setup aim:
#   - from an input port, tries each hold buffer on the path, nearest the end
#     first: to SLVT, then out, each kept only if the end still meets the hold
#     aim here and setup gains. At the input ports SS holds the tighter hold
#     check (run 48's sign-off: hold -0.14 ps at SS on scan_in[38], none at
#     FF), so this session's hold at SS is the guard;
#   - then sizes cells and swaps their Vt alone, adding no buffer;
#   - then gives a register that still misses a later clock, where the paths
#     that it launches and the hold into its data input can spare the delay,
#     and pads its other inputs for hold where they need it.
# Changed cells are legalized alone and their nets routed again.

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
set_dont_use $::env(DONT_USE_CELLS)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time at SS under the functional constraints, on the extracted wires
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
source $::env(HHD_ECO_FUNC_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(HHD_ECO_REPORTS) eco_final.spef]
write_spef $spef
read_spef $spef
set setup_aim $::env(HHD_ECO_FINAL_SETUP_PS)
set hold_aim $::env(HHD_ECO_FINAL_HOLD_PS)
puts "eco_final: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at SS"

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Trade hold buffers on paths from input ports
set neighbours {}
set traded 0
# Read every path before any trade: a path object whose buffer a trade took
# out stops the timer when it is read (hhd_top run 58)
set tries {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_aim] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} continue
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[llength [get_pins -quiet $end_name]] != 1} continue
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [string match hold* [get_name $cell]] && [lsearch -exact $cells [get_name $cell]] < 0} {
      lappend cells [get_name $cell]
    }
  }
  lappend tries $end_name $cells
}
foreach {end_name cells} $tries {
  foreach name [lreverse $cells] {
    if {[$block findInst $name] eq "NULL"} continue
    set setup [get_property [get_pins $end_name] slack_max]
    if {$setup >= $setup_aim} break
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach move {vt out} {
      if {$move eq "vt"} {
        if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
        begin_trial
        $inst swapMaster [[ord::get_db] findMaster "${stem}SL"]
      } else {
        set around {}
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
              lappend around [[$other getInst] getName]
            }
          }
        }
        begin_trial
        remove_buffers $name
      }
      set now_setup [get_property [get_pins $end_name] slack_max]
      set now_hold [get_property [get_pins $end_name] slack_min]
      if {$now_hold >= $hold_aim && $now_setup > $setup} {
        end_trial -keep
        incr traded
        puts [format "eco_final: %s on the path to %s: %s, setup %.1f to %.1f ps, hold %.1f ps" \
          $name $end_name $move $setup $now_setup $now_hold]
        if {$move eq "out"} {
          dict unset before $name
          lappend neighbours {*}$around
          break
        }
        set master [[$inst getMaster] getName]
        set setup $now_setup
      } else {
        end_trial -undo
      }
    }
  }
}
puts "eco_final: $traded hold buffer trades"

# Size what still misses
repair_timing -setup -setup_margin $setup_aim -repair_tns 100 -sequence {size vt_swap} -skip_buffer_removal
puts "eco_final: after sizing, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at SS"

# Give a register that still misses the aim a later clock, where it can spare
# it: a delay buffer at its clock pin, if every path that it launches and the
# hold into its data input keep three times the skew lead. On run 52 the flow
# gate read setup -3.2 ps on a light row's lane entry at the end of a
# repeater chain from u_channel0 that sizing could not speed, while the paths
# that it launches held 216 ps and its data input 404 ps of hold at SS.
set skew_lead $::env(HHD_ECO_FINAL_SKEW_LEAD_PS)
set skewed 0
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_aim] {
  set end_name [get_full_name [get_property $path endpoint]]
  set data [get_pins -quiet $end_name]
  if {[llength $data] != 1 || ![string match */D $end_name]} continue
  set cell [get_cells -of_objects $data]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $clock_pin] != 1 || [llength $output] == 0} continue
  set launch [find_timing_paths -path_delay max -from $clock_pin -endpoint_path_count 1]
  set launch_slack [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e6}]
  set hold [get_property $data slack_min]
  if {$launch_slack < 3 * $skew_lead || $hold < 3 * $skew_lead} {
    puts [format "eco_final: %s misses, its clock not moved (launch setup %.1f ps, hold %.1f ps)" $end_name $launch_slack $hold]
    continue
  }
  set setup [get_property $data slack_max]
  set db_pin [sta::sta_to_db_pin $clock_pin]
  set flop [$db_pin getInst]
  lassign [$db_pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(HHD_ECO_FINAL_SKEW_BUFFER) -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name useful_skew
  lappend neighbours [$flop getName]
  incr skewed
  # Pad the register's other inputs, the scan input among them, that the
  # later clock leaves short of hold: here until SS holds 10 ps over the aim,
  # since a pad adds about half as much at FF as at SS (on run 53, without
  # pads, the flow gate read -8.6 ps at SS on the lane entry's scan input, and
  # timing under the functional constraints at FF -7.8 ps)
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set input_name [get_full_name $input]
    if {$input_name eq $end_name || [string match */CLK $input_name] || [string match */SE $input_name]} continue
    set pads 0
    while {[get_property $input slack_min] < $hold_aim + 10 && $pads < 3} {
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found px py
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name skew_hold_pad
      incr pads
    }
    if {$pads > 0} {
      puts [format "eco_final: %s: %d hold pads, hold %.1f ps, setup %.1f ps" $input_name $pads \
        [get_property $input slack_min] [get_property $input slack_max]]
    }
  }
  puts [format "eco_final: %s: clock delayed, setup %.1f to %.1f ps, launch setup %.1f ps, hold %.1f ps before" \
    $end_name $setup [get_property $data slack_max] $launch_slack $hold]
}
puts "eco_final: $skewed register clocks delayed"
puts "eco_final: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at SS"

# Legalize the changed cells alone and route their nets again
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
foreach name $neighbours {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
puts "eco_final: [llength $changed] cells changed on [dict size $nets] nets"
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect

set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco_final: $violations router violations left"
if {$violations > 0} {
  error "eco_final: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
