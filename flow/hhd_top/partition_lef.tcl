# Partition abstract with open pins

# The partition's abstract blocks each layer in use over its whole outline,
# and 23 nm past it, so its obstruction covers its own pins and the router
# finds no way into them. This copy opens a window in the obstruction of each
# pin layer at each pin on the partition's edges, as deep as the top keeps its
# own routing off the partition. The windows reach two tracks past each
# pin, so that those of neighbouring pins merge: with one track, the slivers
# left between them still closed every pin to the router.
lassign $argv source target depth margin
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Find the outline and the pin shapes on the edges, by layer and edge
set width ""
set height ""
set windows {}
set layer ""
set use ""
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {!$in_obstruction && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$y0 <= 0.0} {
      dict lappend windows $layer [list south [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    } elseif {$y1 >= $height} {
      dict lappend windows $layer [list north [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    } elseif {$x1 >= $width} {
      dict lappend windows $layer [list east [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
    } elseif {$x0 <= 0.0} {
      dict lappend windows $layer [list west [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
    }
  }
}
if {$width eq "" || [dict size $windows] == 0} {
  error "partition_lef: no outline or no edge pins in $source"
}

# Return the gaps of a span between its windows on one edge
proc band_spans {windows side low high} {
  set spans {}
  set at $low
  foreach window [lsort -real -index 1 $windows] {
    lassign $window edge left right
    if {$edge ne $side} continue
    if {$left > $at} {
      lappend spans [list $at [expr {min($left, $high)}]]
    }
    set at [expr {max($at, $right)}]
  }
  if {$at < $high} {
    lappend spans [list $at $high]
  }
  return $spans
}

# Return the obstruction rectangles of a layer with edge pins: a core, and a
# band along each edge with pins, cut at its windows
proc cut_rects {windows x0 y0 x1 y1 depth} {
  set sides [lsort -unique [lmap window $windows {lindex $window 0}]]
  set core_x0 [expr {"west" in $sides ? $x0 + $depth : $x0}]
  set core_x1 [expr {"east" in $sides ? $x1 - $depth : $x1}]
  set core_y0 [expr {"south" in $sides ? $depth : $y0}]
  set core_y1 [expr {"north" in $sides ? $::height - $depth : $y1}]
  set rects [list [list $core_x0 $core_y0 $core_x1 $core_y1]]
  if {"south" in $sides} {
    foreach span [band_spans $windows south $x0 $x1] {
      lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $depth]
    }
  }
  if {"north" in $sides} {
    foreach span [band_spans $windows north $x0 $x1] {
      lappend rects [list [lindex $span 0] [expr {$::height - $depth}] [lindex $span 1] $y1]
    }
  }
  foreach side {west east} {
    if {$side ni $sides} continue
    set band_x0 [expr {$side eq "west" ? $x0 : $x1 - $depth}]
    set band_x1 [expr {$side eq "west" ? $x0 + $depth : $x1}]
    foreach span [band_spans $windows $side $core_y0 $core_y1] {
      lappend rects [list $band_x0 [lindex $span 0] $band_x1 [lindex $span 1]]
    }
  }
  return [lmap rect $rects {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect}]
}

# Copy the abstract, with each pin layer's obstruction cut into a core and
# edge bands
set output {}
set layer ""
set in_obstruction 0
set cut {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$in_obstruction && [dict exists $windows $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$layer in $cut} {
      error "partition_lef: more than one $layer obstruction"
    }
    lappend output {*}[cut_rects [dict get $windows $layer] $x0 $y0 $x1 $y1 $depth]
    lappend cut $layer
    continue
  }
  lappend output $line
}
if {[llength $cut] != [dict size $windows]} {
  error "partition_lef: pins on [dict keys $windows], obstructions cut on $cut"
}

set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
foreach layer [dict keys $windows] {
  puts "partition_lef: [llength [dict get $windows $layer]] pin windows in the $layer obstruction, $depth um deep"
}
puts "partition_lef: written to $target"
