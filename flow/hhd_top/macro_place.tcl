# Partition row and light-bank columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Sort the macros by kind
set partitions {}
set banks(0) {}
set banks(1) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[regexp {^u_part(\d)$} $name -> lane]} {
    lappend partitions [list $lane $inst]
  } elseif {[regexp {u_light_row(\d)\D+?(\d+)} $name -> row bank]} {
    lappend banks($row) [list $bank $inst]
  } else {
    error "macro_place: no place planned for macro $name"
  }
}
if {[llength $partitions] != 4 || [llength $banks(0)] != 8 || [llength $banks(1)] != 8} {
  error "macro_place: expected 4 partitions and 8 banks a row"
}

set part_master [[lindex $partitions 0 1] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set south [expr {floor($::env(SOUTH_CHANNEL_UM) / $row_height + 1e-6) * $row_height}]
set west_channel [expr {floor($::env(WEST_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set east_channel [expr {floor($::env(EAST_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set pair_channel [expr {floor($::env(PAIR_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]
set center_channel [expr {floor($::env(CENTER_CHANNEL_UM) / $site_width + 1e-6) * $site_width}]

# Place a macro at the first spot from x y, in steps along dx dy, that the track grid allows without overlap
proc place_on_grid {inst x y orient dx dy} {
  for {set step 0} {$step < 40} {incr step} {
    set location [list [expr {$x + $dx * 0.012 * $step}] [expr {$y + $dy * 0.012 * $step}]]
    if {![catch {place_macro -macro_name [$inst getName] -location $location -orientation $orient}]} {
      return
    }
  }
  error "macro_place: no legal spot for [$inst getName] near $x $y"
}

# Place the partitions outward in, the east pair mirrored so that their
# center-bound pins face the center. The pins are on the east edge at R0: a
# channel between the partitions of a pair takes the outer one's traffic down
# to the south channel.
foreach entry [lsort -index 0 -integer $partitions] {
  lassign $entry lane inst
  set part($lane) $inst
}
place_on_grid $part(0) $west_channel $south R0 1 0
place_on_grid $part(1) [expr {[[$part(0) getBBox] xMax] / double($dbu) + $pair_channel}] $south R0 1 0
place_on_grid $part(3) [expr {$die_width - $east_channel - $part_width}] $south MY -1 0
place_on_grid $part(2) [expr {[[$part(3) getBBox] xMin] / double($dbu) - $pair_channel - $part_width}] $south MY -1 0
set center_west [expr {[[$part(1) getBBox] xMax] / double($dbu)}]
set center_east [expr {[[$part(2) getBBox] xMin] / double($dbu)}]

# Block M1 to M6 over the partitions, so that every east-west top wire runs in a channel
# The blockage stops 0.2 um short of each edge to leave the pins open.
set tech [[ord::get_db] getTech]
foreach lane {0 1 2 3} {
  set box [$part($lane) getBBox]
  set inset [expr {int(0.2 * $dbu)}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Place the banks in four columns from the north edge down, each pair facing
# its logic gap. The outer columns stand a channel off the inner partitions,
# which takes those partitions' traffic down to the center's logic.
set bank_master [[lindex $banks(0) 0 1] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set gap $::env(BANK_COLUMN_GAP_UM)
set middle [expr {($center_west + $center_east) / 2.0}]
set column_x [list \
  [expr {$center_west + $center_channel}] \
  [expr {$middle - $gap / 2.0 - $bank_width}] \
  [expr {$middle + $gap / 2.0}] \
  [expr {$center_east - $center_channel - $bank_width}]]
set column_orient {MY R0 MY R0}

# Move each column toward its logic gap until an M5 track runs 4 nm outside
# its pin edge. The bank's pins are 24 nm squares on M4 at the edge; where the
# nearest track outside lay 16 nm off, the router reached them only through
# the macro's own obstruction and left 413 markers at one column.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set bank_width_dbu [$bank_master getWidth]
set aligned {}
foreach x $column_x orient $column_orient {
  set x_dbu [expr {round($x * $dbu)}]
  if {$orient eq "MY"} {
    set edge [expr {$x_dbu + $bank_width_dbu + 4}]
    set shift [expr {($track_origin - $edge) % $track_step}]
  } else {
    set edge [expr {$x_dbu - 4}]
    set shift [expr {-(($edge - $track_origin) % $track_step)}]
  }
  lappend aligned [expr {($x_dbu + $shift) / double($dbu)}]
}
set column_x $aligned

foreach row {0 1} {
  set index 0
  foreach entry [lsort -index 0 -integer $banks($row)] {
    set inst [lindex $entry 1]
    set column [expr {2 * $row + $index / 4}]
    set x [lindex $column_x $column]
    if {$index % 4 == 0} {
      set y [expr {$die_height - $bank_height}]
    } else {
      set y [expr {[[$previous getBBox] yMin] / double($dbu) - $bank_height}]
    }
    place_on_grid $inst $x $y [lindex $column_orient $column] 0 -1
    set previous $inst
    incr index
  }
}

puts "macro_place: bank columns at [join [lmap x $column_x {format %.3f $x}] {, }] um, logic gaps [format %.2f [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]] um"

# Report the macros as placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  puts [format "macro_place: %-60s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
