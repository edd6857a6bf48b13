# hhd_top constraints

if {![info exists mode] || $mode ni {func shift flow}} {
  error "hhd_top.sdc: set mode to func, shift or flow before sourcing"
}
set constraints_dir [file dirname [info script]]
puts "constraints: hhd_top, $mode mode"

# Core and AXI clocks
# axi_clk is divided from the core clock's source, so both start at time 0 and
# every axi_clk edge meets every other clk edge. All paths between them are timed.
set clk_period [expr {$mode eq "shift" ? 10000 : 714}]
set axi_period [expr {$mode eq "shift" ? 10000 : 1428}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clock ports
# The chip must deliver clk and axi_clk within 30 ps of each other at the
# block's ports. No tree inside the block sees that skew, so every path between
# the two clocks carries it on top of the uncertainty.
set clock_port_skew 30
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {20 + $clock_port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + $clock_port_skew}]
}

# Transition limits
set_max_transition 60 [current_design]
set_max_transition -clock_path 35 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Hold scan shift and test mode off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift with every clock gate open and the synchronized resets released
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Corner derates
source [file join $constraints_dir derates.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set shift_delay 4000

# Updates
set update_inputs [get_ports {upd0_* upd1_* upd2_* upd3_*}]
set update_delay [expr {$mode eq "shift" ? $shift_delay : 290}]
set_input_delay {*}$core_edge -max $update_delay $update_inputs
set_input_delay {*}$core_edge -min 0 $update_inputs

# Report stream
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set report_delay [expr {$mode eq "shift" ? $shift_delay : 320}]
set_output_delay {*}$core_edge -max $report_delay $report_outputs
set_output_delay {*}$core_edge -min 0 $report_outputs
set_input_delay {*}$core_edge -max $report_delay [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set axi_delay [expr {$mode eq "shift" ? $shift_delay : 700}]
set_input_delay {*}$axi_edge -max $axi_delay $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max $axi_delay $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan ports
set scan_input_delay [expr {$mode eq "shift" ? $shift_delay : 290}]
set scan_output_delay [expr {$mode eq "shift" ? $shift_delay : 320}]
# Chain 43 runs through the AXI bridge's flops, so its ports take axi_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$axi_edge -max $scan_input_delay [get_ports {scan_in[43]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[43]}]
set_output_delay {*}$axi_edge -max $scan_output_delay [get_ports {scan_out[43]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[43]}]

# Test controls
# In the layout's constraints scan_en and test_mode arrive with the clock edge.
# Their real budget is the shift mode's 4 ns, so this is stricter, and every
# shift path keeps its hold check. test_mode is taken from an axi_clk edge,
# which is also a clk edge, because it reaches the AXI ready and valid outputs
# through the AXI reset synchronizer's output gate.
set test_inputs [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$axi_edge -max 0 [get_ports test_mode]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_input_delay {*}$axi_edge -min 0 [get_ports test_mode]
} else {
  set_input_delay {*}$core_edge -max $scan_input_delay $test_inputs
  set_input_delay {*}$core_edge -min 0 $test_inputs
}

# Hold margin on the data ports in the layout
# Flat timing takes the port delays from the mean clock arrival of every register
# in the block, the partitions' included, which lies later than the top's own.
# That takes hold slack from the outputs and setup slack from the inputs, so the
# layout repairs output hold with 40 ps to spare and input hold with 10 ps. Both
# are stricter than the budgets, which sign-off keeps unchanged.
if {$mode eq "flow"} {
  set input_hold_margin 10
  set output_hold_margin 40
  set_input_delay {*}$core_edge -min -$input_hold_margin [concat $update_inputs [get_ports rpt_ready] $core_scan_inputs]
  set_input_delay {*}$axi_edge -min -$input_hold_margin [concat $axi_inputs [get_ports {scan_in[43]}]]
  set_output_delay {*}$core_edge -min -$output_hold_margin [concat $report_outputs $core_scan_outputs]
  set_output_delay {*}$axi_edge -min -$output_hold_margin [concat $axi_outputs [get_ports {scan_out[43]}]]
}

# Resets
# rst_n and axi_rst_n are asynchronous at the ports and reach only reset
# synchronizers, here and in the partitions. Bound each to one core period and
# drop the hold check, which a signal with no clock does not have.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay 714 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
