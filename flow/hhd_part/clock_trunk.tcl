# Clock trunk

source [file join [file dirname [info script]] way_macros.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set trunk_master [$db findMaster $::env(HHD_TRUNK_BUFFER)]
set clock_net [[$block findBTerm clk] getNet]

# Place a cell with its center at x y, in microns
proc place_center {inst x y} {
  upvar block block dbu dbu
  set master [$inst getMaster]
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Add a buffer at x y on a driving net, and return the net that it drives
proc trunk_buffer {name master x y input} {
  upvar block block dbu dbu
  set inst [odb::dbInst_create $block $master $name]
  place_center $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend ::hhd_trunk_cells $inst
  return $output
}

# Return the center of a cell's pin in microns
proc pin_center {iterm} {
  upvar dbu dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the sinks of the clock port, before the trunk takes them over
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
puts "clock trunk: [llength $sinks] sinks on the clock port"

# Seat each SRAM clock gate at the macro clock pin that it drives, with a
# buffer between them. No clock gate drives the pin's 25 fF within 35 ps at SS
# (ICGx8DC takes about 40 ps), and BUFx16f takes about 27 ps.
set macro_buffer_master [$db findMaster $::env(HHD_MACRO_CLOCK_BUFFER)]
set seated 0
set ::hhd_seated_cells {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pin "NULL"
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq "NULL"} {
    continue
  }
  lassign [pin_center $macro_pin] pin_x pin_y
  set macro_box [[$macro_pin getInst] getBBox]
  set macro_center [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
  set side [expr {$pin_x < $macro_center ? -1.0 : 1.0}]

  # Put the buffer on the pin's net and the gate behind it
  set name [string map {/u_icg ""} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master "${name}_pin_buffer"]
  set gate_net [odb::dbNet_create $block "${name}_gated"]
  $gate_net setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $gated
  place_center $buffer [expr {$pin_x + $side * 1.6}] $pin_y
  place_center $inst [expr {$pin_x + $side * 3.6}] $pin_y
  lappend ::hhd_seated_cells $buffer $inst
  incr seated
}
puts "clock trunk: seated $seated SRAM clock gates and pin buffers at their pins"

# Lay out the trunk.
# The root sits by the clock pin on the east edge, so that the feed runs to the
# last way's gap in the middle band and west along it on M6 to the spine
# driver at the center. The tree below the spine driver is the tree builder's;
# its first level spreads along the middle band.
set ::hhd_trunk_cells {}
set row 0.27
set middle [expr {round($height / 2.0 / $row) * $row + $row / 2.0}]

# Move the trunk's row off the M6 supply straps
# The trunk runs along its row on M6. In hhd_part run 32 the middle row lay
# under a VSS strap, and the router took the spine driver's input 45 um
# along M4 instead. The row nearest the middle whose M6 track keeps clear of
# every strap is used.
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
set clearance $::env(HHD_TRUNK_STRAP_CLEARANCE_UM)
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
  set y [expr {$middle + $step * $row}]
  set clear 1
  foreach strap $straps {
    if {[lindex $strap 0] < $y + $clearance && [lindex $strap 1] > $y - $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set middle $y
    break
  }
}
if {!$clear} {
  error "clock trunk: no row within ten of the middle clears the M6 straps"
}
puts [format "clock trunk: trunk row at y %.3f um, clear of %d M6 strap shapes" $middle [llength $straps]]
set ways [way_count $block]
set slice [expr {$width / $ways}]
set gap_x [expr {$width - $slice / 2.0}]
set half_width [expr {$width / 2.0}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
set root_y [expr {floor($clock_pin_y / $row) * $row + $row / 2.0}]
set feed [trunk_buffer clock_root $trunk_master [expr {$width - 2.0}] $root_y $clock_net]
set feed [trunk_buffer clock_feed $trunk_master $gap_x $middle $feed]
set feed [trunk_buffer clock_feed_west $trunk_master [expr {0.72 * $width}] $middle $feed]
set spine [trunk_buffer clock_spine $trunk_master $half_width $middle $feed]

# Hand every sink to the spine
set count 0
foreach iterm $sinks {
  if {[$iterm getNet] eq $clock_net} {
    $iterm disconnect
    $iterm connect $spine
    incr count
  }
}
puts "clock trunk: $count sinks on the spine"
puts "clock trunk: [llength $::hhd_trunk_cells] trunk cells from the clock pin to the spine driver"

# Legalize, then fix the trunk and the seated cells, so that the tree builder
# builds below the spine driver and later legalizing leaves the gates at their
# pins
detailed_placement
foreach inst [concat $::hhd_trunk_cells $::hhd_seated_cells] {
  $inst setPlacementStatus FIRM
}
