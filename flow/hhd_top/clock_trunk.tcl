# Clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(HHD_TRUNK_BUFFER)]
set segment_limit $::env(HHD_TRUNK_SEGMENT_UM)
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

# Run a trunk along a path of corner points {x y} in microns, with a repeater
# wherever a segment would pass the limit, counting every leg of the path, and
# return the net at its end. With first > 0 the first repeater sits that far
# along the path; the repeaters after it split the rest into equal lengths, and
# the last one sits at the path's end.
proc trunk_path {name input points {first 0}} {
  upvar block block dbu dbu trunk_master trunk_master segment_limit segment_limit
  set legs {}
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set rest [expr {$total - $first}]
  set segments [expr {max(1, int(ceil($rest / $segment_limit)))}]
  set stops {}
  if {$first > 0} {
    lappend stops $first
  }
  for {set step 1} {$step <= $segments} {incr step} {
    lappend stops [expr {$first + $rest * $step / double($segments)}]
  }
  set net $input
  set step 0
  foreach stop $stops {
    incr step
    # Walk the legs to the repeater's distance along the path
    set left $stop
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 length
      if {$left <= $length + 1e-6 || $leg eq [lindex $legs end]} {
        set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set left [expr {$left - $length}]
    }
    set net [trunk_buffer "${name}_$step" $trunk_master $x $y $net]
  }
  return $net
}

# Return the center of a pin in microns
proc pin_center {box} {
  upvar dbu dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Seat each SRAM clock gate at the macro clock pin that it drives, with a
# buffer between them. No clock gate drives the pin's 25 fF within 35 ps at SS,
# and BUFx16f takes about 27 ps.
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
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne "hhd_part"} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq "NULL"} {
    continue
  }
  lassign [pin_center [$macro_pin getBBox]] pin_x pin_y
  set macro_box [[$macro_pin getInst] getBBox]
  set macro_center [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
  set side [expr {$pin_x < $macro_center ? -1.0 : 1.0}]

  # Put the buffer on the pin's net and the gate behind it
  set name [string map {/u_icg "" .u_icg ""} [$inst getName]]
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

# Take the partitions' clock pins off the clock port while the tree is built.
# The tree builder would put them on its tree; the trunk feeds them instead,
# early by their own insertion delay, and the repair step joins them.
set ::hhd_partition_clocks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "hhd_part"} continue
  set pin [$inst findITerm clk]
  lassign [pin_center [$pin getBBox]] pin_x pin_y
  set part_box [$inst getBBox]
  set outward [expr {$pin_x > ([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu ? 1.0 : -1.0}]
  lappend ::hhd_partition_clocks [list [$inst getName] $pin $pin_x $pin_y $outward]
  $pin disconnect
}
if {[llength $::hhd_partition_clocks] != 4} {
  error "clock trunk: expected four partitions, found [llength $::hhd_partition_clocks]"
}
puts "clock trunk: [llength $::hhd_partition_clocks] partition clock pins held off the tree"

# Collect the sinks of the clock port, before the trunk takes them over
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
puts "clock trunk: [llength $sinks] sinks on the clock port"

# Lay out the trunk.
# The root sits at the clock pin at the south center. It feeds the spine
# driver just north of it, which roots the tree builder's tree of the top's own
# registers, and a run west and a run east along the middle of the south channel
# to a split point halfway between each pair of partition clock pins. From each
# split point a run of equal length reaches each partition's pin: along the
# channel to the pin's column just outside the partition's center-facing edge,
# then up that column to the pin. Every run is buffered at most
# HHD_TRUNK_SEGMENT_UM apart, measured along both legs, and its last buffer
# sits at the pin. A split point drives the first buffers of both its runs,
# which sit HHD_TRUNK_SPLIT_UM from it, so that its net stays short.
set ::hhd_trunk_cells {}
set row 0.27
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [pin_center [$clock_pin getBBox]] root_x root_y
set channel_y [expr {round($::env(HHD_TRUNK_CHANNEL_Y_UM) / $row) * $row + $row / 2.0}]
set root [trunk_buffer clock_root $trunk_master $root_x [expr {$row * 2.5}] $clock_net]
set spine [trunk_buffer clock_spine $trunk_master $root_x $::env(HHD_SPINE_Y_UM) $root]

set partition_pins [lsort -real -index 2 $::hhd_partition_clocks]
set ::hhd_partition_feeds {}
foreach {side pair} [list west [lrange $partition_pins 0 1] east [lrange $partition_pins 2 3]] {
  lassign [lindex $pair 0] outer_name outer_pin outer_x outer_y
  lassign [lindex $pair 1] inner_name inner_pin inner_x inner_y
  set split_x [expr {($outer_x + $inner_x) / 2.0}]
  set split [trunk_path clock_${side} $root [list [list $root_x $channel_y] [list $split_x $channel_y]]]
  foreach entry $pair {
    lassign $entry name pin pin_x pin_y outward
    # Along the channel to the pin's column, then up the gap beside the
    # partition to the pin
    set column [expr {$pin_x + $outward * $::env(HHD_TRUNK_PIN_GAP_UM)}]
    set feed [trunk_path clock_${name} $split \
      [list [list $split_x $channel_y] [list $column $channel_y] [list $column $pin_y]] \
      $::env(HHD_TRUNK_SPLIT_UM)]
    lappend ::hhd_partition_feeds [list $pin $feed]
  }
  puts [format "clock trunk: %s split at x = %.1f um, partition pins at x = %.1f and %.1f um" \
    $side $split_x $outer_x $inner_x]
}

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
puts "clock trunk: [llength $::hhd_trunk_cells] trunk cells from the clock pin to the spine driver and the partition feeds"

# Legalize, then fix the trunk and the seated cells, so that the tree builder
# builds below the spine driver and later legalizing leaves the gates at their
# pins
detailed_placement
foreach inst [concat $::hhd_trunk_cells $::hhd_seated_cells] {
  $inst setPlacementStatus FIRM
}
