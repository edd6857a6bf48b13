# Port sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Return the names of the ports that match some patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Return the x span of a partition's pins that match a pattern
proc pin_span {inst pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  if {$low > $high} {
    error "pins: [$inst getName] has no pin $pattern"
  }
  return [list $low $high]
}

# Find the center between the partition pairs
set center_west 0.0
set center_east $die_width
foreach lane {0 1 2 3} {
  set inst [$block findInst u_part$lane]
  set box [$inst getBBox]
  if {$lane < 2} {
    set center_west [expr {max($center_west, [$box xMax] / double($dbu))}]
  } else {
    set center_east [expr {min($center_east, [$box xMin] / double($dbu))}]
  }
}

# Put each update port on the north edge above its partition's update pins
foreach lane {0 1 2 3} {
  set inst [$block findInst u_part$lane]
  lassign [pin_span $inst upd_*] low high
  set ports [port_names [list upd${lane}_*]]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$low - 2.0}] [expr {$high + 2.0}]] -pin_names $ports
  puts "pins: [llength $ports] update ports of lane $lane on the north edge, x [format %.1f $low] to [format %.1f $high]"
}

# Put the AXI ports on the west edge
set ports [port_names {s_axi_* axi_clk axi_rst_n}]
set_io_pin_constraint -region left:* -pin_names $ports
puts "pins: [llength $ports] AXI ports on the west edge"

# Put the clock at the middle of the south edge, where its trunk starts
set middle [expr {($center_west + $center_east) / 2.0}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names clk
puts "pins: clk on the south edge at x [format %.1f $middle]"

# Put the report stream, reset and test controls on the south edge at the center
set ports [port_names {rpt_* rst_n scan_en test_mode}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $center_west $center_east] -pin_names $ports
puts "pins: [llength $ports] report, reset and test ports on the south edge, x [format %.1f $center_west] to [format %.1f $center_east]"

# Put each partition's scan ports on the south edge below its scan pins, the
# top's own core clock chains at the center, and its AXI clock chain at the west
# end beside the AXI bridge
set axi_chain [expr {$::env(HHD_SCAN_FIRST_CHAIN) + $::env(HHD_SCAN_CORE_CHAINS)}]
set top_chains {}
set axi_chains {}
foreach chain [port_names {scan_in* scan_out*}] {
  if {[regexp {\[(\d+)\]} $chain -> bit] && $bit < $::env(HHD_SCAN_FIRST_CHAIN)} {
    lappend lane_chains([expr {$bit / 8}]) $chain
  } elseif {$bit == $axi_chain} {
    lappend axi_chains $chain
  } else {
    lappend top_chains $chain
  }
}
foreach lane {0 1 2 3} {
  lassign [pin_span [$block findInst u_part$lane] scan_*] low high
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$low - 4.0}] [expr {$high + 4.0}]] -pin_names $lane_chains($lane)
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $center_west $center_east] -pin_names $top_chains
set west_end [expr {[[[$block findInst u_part0] getBBox] xMin] / double($dbu)}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west_end [expr {$west_end + $::env(HHD_AXI_SCAN_SPAN_UM)}]] \
  -pin_names $axi_chains
puts "pins: scan ports below their partitions, [llength $top_chains] of the top's own at the center, [llength $axi_chains] at the west end"
