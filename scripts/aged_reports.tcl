# Aged timing reports across the levels

set flat_check aged_reports
source [file join [file dirname [info script]] flat_design.tcl]
set session "$flat_mode $flat_corner $flat_role"
if {![info exists ::env(AGED_EXCERPT)] || $::env(AGED_EXCERPT) eq ""} {
  flat_fail $flat_check "AGED_EXCERPT is not set"
}

# Name the path groups
# Each group is a name and the arguments that select its paths, and the first
# takes every path, clock gating checks included. The way's W2 read runs from
# the SRAM read data through the bypass mux and the key compare into the W3
# registers.
set clk_registers [all_registers -clock clk -clock_pins]
set clk_data [all_registers -clock clk -data_pins]
set axi_registers [all_registers -clock axi_clk -clock_pins]
set axi_data [all_registers -clock axi_clk -data_pins]
set read_data [get_pins -quiet {u_part*/g_way*u_mem_*u_macro/rdata_out*}]
set w3_inputs [get_pins -quiet {u_part*/g_way*.u_way.w3_*/D}]
set groups [list \
  all {} \
  clk_to_clk [list -from $clk_registers -to $clk_data] \
  axi_to_axi [list -from $axi_registers -to $axi_data] \
  clk_to_axi [list -from $clk_registers -to $axi_data] \
  axi_to_clk [list -from $axi_registers -to $clk_data] \
  update_in [list -from [get_ports {upd0_* upd1_* upd2_* upd3_*}]] \
  report_out [list -to [get_ports {rpt_valid rpt_data[*]}]] \
  rpt_ready_in [list -from [get_ports rpt_ready]] \
  axi_in [list -from [get_ports -filter "direction == input" s_axi_*]] \
  axi_out [list -to [get_ports -filter "direction == output" s_axi_*]] \
  way_w2_read [list -through $read_data -to $w3_inputs]]
foreach {name objects} [list clk_registers $clk_registers axi_registers $axi_registers read_data $read_data w3_inputs $w3_inputs] {
  if {![llength $objects]} {
    flat_fail $flat_check "no $name in the design"
  }
}
puts "$flat_check: [llength $read_data] SRAM read data pins, [llength $w3_inputs] W3 register inputs"

# Report each group's worst endpoints, and its worst path in full
set paths_per_group 3
set full_report [file join $flat_reports groups.rpt]
file delete $full_report
set excerpt {}
set empty {}
set worst {}
foreach side {max min} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  foreach {name selection} $groups {
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count $paths_per_group -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    set ends [lmap item [lrange $ranked 0 [expr {$paths_per_group - 1}]] { lindex $item 1 }]
    if {![llength $ends]} {
      lappend empty "$word $name"
      lappend excerpt [format "%-6s %-13s no constrained path" $word $name]
      continue
    }
    foreach end $ends {
      lappend excerpt [format "%-6s %-13s %8.2f %8.2f %8.2f  %s <- %s" $word $name \
        [get_property $end slack] [get_property $end required] [get_property $end arrival] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    dict set worst $word $name [get_property [lindex $ends 0] slack]
    set stream [open $full_report a]
    puts $stream "\n==== $word $name"
    close $stream
    report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
      >> $full_report
    puts [format "%s: %s %s %.2f ps at %s" $flat_check $word $name [get_property [lindex $ends 0] slack] \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
}

# Write the excerpt
set stream [open $::env(AGED_EXCERPT) w]
puts $stream "# hhd_top flat across the levels, $flat_mode mode, $flat_corner libraries, $flat_role derates"
puts $stream "# Worst $paths_per_group endpoints a group, times in ps: side, group, slack, required, arrival, endpoint <- startpoint"
puts $stream [join $excerpt \n]
close $stream
puts "$flat_check: wrote $::env(AGED_EXCERPT), paths in $full_report"

# Give the verdict
# A group with no constrained path means a selection that matches nothing.
# Negative slack is reported, since these reports judge no limit of their own.
if {[llength $empty]} {
  puts "FAIL $flat_check $session: no constrained path in [join $empty {, }]"
  exit 1
}
puts "PASS $flat_check $session: [dict size [dict get $worst setup]] groups, worst setup [format %.2f [tcl::mathfunc::min {*}[dict values [dict get $worst setup]]]] ps, worst hold [format %.2f [tcl::mathfunc::min {*}[dict values [dict get $worst hold]]]] ps"
exit 0
