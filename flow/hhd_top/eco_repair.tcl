# Last repair on the routed top

# Read the slow corner's libraries and the routed top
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

# Bar the cells that the flow bars
# The slew repair otherwise strings delay cells behind a weak driver, whose
# net then misses the transition limit (hhd_top run 32).
set_dont_use $::env(DONT_USE_CELLS)

# Route layers as in the flow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the routed top at SS on its extracted wires
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
source $::env(HHD_ROOT)/constraints/hhd_top.flow.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(HHD_ECO_REPORTS) eco_repair.spef]
write_spef $spef
read_spef $spef
puts "eco_repair: before repair, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at SS"

# Repair the last setup misses and the hold misses between registers, and
# legalize only what the repair changed
# Hold on the port budgets is left to sign-off: this timer read hold -8.7 ps
# where sign-off reads +3.2 ps on the same layout, and the hold buffers that it
# added on rpt_ready cost that port 48 ps of setup at sign-off (hhd_top run
# 17). So the ports' hold checks are taken out of this session alone.
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# The repair may size cells and add buffers, but takes none out, so that
# every net whose wires change is found from the changed cells.
# It runs after the port hold step, whose removed buffers can leave a weak
# hold cell driving a port's wire, so repair_design follows the timing repair.
# After a repair to 5 ps in this timer, sign-off still read -21 ps on the
# report merge's clock gate enables (hhd_top run 17), so the setup margin is
# 25 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_last_gasp -skip_buffer_removal -skip_gate_cloning -skip_remap -skip_cell_moves
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 3 -repair_tns 100 -hold_missed_only
# Sign-off read one pin's slew at 60.47 ps against the 60 ps limit where
# this timer read it within the limit (hhd_top run 21), so slews are
# repaired with 5% in hand.
repair_design -slew_margin 5

# Swap the repeaters between the partitions' scan outputs and the top's scan
# ports to SLVT, the slew repair's among them
# The last flop of a partition's chain takes its clock up to 82 ps after the
# top's mean register arrival, so the flat timing across the levels missed
# the functional mode's 320 ps output delay on scan_out[9] by 1.27 ps (hhd_top
# run 41), where this session and sign-off of the top alone, which time the
# partition by its view, read over 100 ps in hand.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hhd_part"} continue
  foreach term [$inst getITerms] {
    if {![string match {scan_out*} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set next "NULL"
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^((?:BUF|INV|HB)\w+_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} continue
        set faster [[ord::get_db] findMaster "${stem}SL"]
        if {$flavour eq "L" && $faster ne "NULL"} {
          $cell swapMaster $faster
          incr swapped
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
      set net $next
    }
  }
}
puts "eco_repair: $swapped repeaters on the partitions' scan outputs swapped to SLVT"

set neighbours {}

# Size the cells of what still misses setup
# In run 48 sign-off read setup -7.6 ps on a light row's lane entry from a
# channel of u_channel0 and -4.3 ps on the report merge's spare_valid after
# this repair. This pass sizes cells and swaps their Vt alone, and adds no
# buffer and takes none out.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence {size vt_swap} -skip_buffer_removal
puts "eco_repair: after the last sizing, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at SS"

dict for {name data} $before {
  if {[$block findInst $name] eq "NULL"} {
    error "eco_repair: the repair took $name out"
  }
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $neighbours {
  foreach term [[$block findInst $name] getITerms] {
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
puts "eco_repair: repair changed [llength $changed] cells on [dict size $nets] nets"
puts "eco_repair: after repair, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at SS"
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the supplies
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect

# Stop on any router violation left
set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco_repair: $violations router violations left"
if {$violations > 0} {
  error "eco_repair: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
