# Partition outline

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] way_macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's cell, scan and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
puts [format "outline: cells %.0f um2, scan swap %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $macro_area]

# Size the core at the partition utilization of the placed design.
# Placement adds a third to the scan netlist's cells, mostly buffers and larger
# drivers for the 60 ps transition limit, so the cells are counted with that.
set utilization $::env(HHD_UTILIZATION)
set placed_area [expr {($cell_area + $scan_area) * $::env(HHD_CELL_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]

# Solve the strip for the partition height
# The block is P partitions wide plus the top's own width S, and C taller than
# a partition for its north and south channels; it must be R times as wide as
# tall: R (H + C) = P A / H + S.
set aspect $::env(HHD_STRIP_ASPECT)
set partitions $::env(HHD_STRIP_PARTITIONS)
set channels $::env(HHD_STRIP_CHANNELS)
set other $::env(HHD_STRIP_OTHER)
set b [expr {$aspect * $channels - $other}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $partitions * $core_area)) / (2.0 * $aspect)}]

# Snap the height to pairs of rows
set row_pair 0.54
set height [expr {round($height / $row_pair) * $row_pair}]
set middle_band [expr {$height - 2.0 * $macro_height}]
if {$middle_band < $::env(HHD_MIDDLE_BAND_MIN)} {
  error "outline: middle band of [format %.1f $middle_band] um is below $::env(HHD_MIDDLE_BAND_MIN) um"
}

# Split the width into one slice a way
set ways [way_count $block]
set slice_grid 0.432
set slice [expr {ceil($core_area / $height / $ways / $slice_grid) * $slice_grid}]
set width [expr {$slice * $ways}]

# Hand the outline to the floorplan
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set strip_width [expr {$partitions * $width + $other}]
set strip_height [expr {$height + $channels}]
puts [format "outline: %.3f x %.3f um, %d slices of %.3f um, middle band %.1f um" \
  $width $height $ways $slice $middle_band]
puts [format "outline: utilization %.1f%% after the scan swap, %.1f%% expected after placement" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}] \
  [expr {100.0 * ($placed_area + $macro_area) / ($width * $height)}]]
puts [format "outline: strip %.0f x %.0f um (%.2f:1)" \
  $strip_width $strip_height [expr {$strip_width / $strip_height}]]
