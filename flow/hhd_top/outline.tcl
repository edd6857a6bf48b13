# Strip outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and their abstract
set partitions [lsort [lmap inst [$block getInsts] {
  if {![string match "u_part*" [$inst getName]]} continue
  $inst getName
}]]
if {[llength $partitions] != 4} {
  error "outline: expected four partitions, found [llength $partitions] ($partitions)"
}
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Read the row grid
set site ""
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Stack the channels and the partition row in whole rows
set south_rows [expr {int(floor($::env(SOUTH_CHANNEL_UM) / $row_height + 1e-6))}]
set south [expr {$south_rows * $row_height}]
set rows [expr {int(ceil(($south + $part_height + $::env(NORTH_CHANNEL_UM)) / $row_height - 1e-6))}]
set die_height [expr {$rows * $row_height}]

# Take the width from the aspect ratio
set west_channel [expr {floor($::env(WEST_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set east_channel [expr {floor($::env(EAST_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set sites [expr {int(round($::env(STRIP_ASPECT) * $die_height / $site_width))}]
set die_width [expr {$sites * $site_width}]
set pair_channel [expr {floor($::env(PAIR_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set center_channel [expr {floor($::env(CENTER_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set center [expr {$die_width - 4 * $part_width - $west_channel - $east_channel - 2 * $pair_channel}]

# Check that the center holds four bank columns and two logic gaps
set bank_width 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_light_row} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set bank_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set center_needed [expr {4 * $bank_width + 2 * $::env(LOGIC_GAP_MIN_UM) + 2 * $center_channel}]
if {$bank_width == 0.0 || $center < $center_needed} {
  error "outline: center of [format %.2f $center] um is narrower than the [format %.2f $center_needed] um that four bank columns, two logic gaps and their channels need"
}

# Set the die and the core, with no margin

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts "outline: partition [format %.3f $part_width] x [format %.3f $part_height] um"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"
puts "outline: channels north [format %.2f [expr {$die_height - $south - $part_height}]], south [format %.2f $south], west [format %.2f $west_channel], east [format %.2f $east_channel], pairs [format %.2f $pair_channel], center sides [format %.2f $center_channel] um"
puts "outline: center [format %.2f $center] um"
