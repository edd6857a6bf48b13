# Placement anchors from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the center, the partitions' pin ends and the bank columns
set center_west [$die xMin]
set center_east [$die xMax]
set column_bottom [$die yMax]
set columns {}
set pin_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[regexp {^u_part(\d)$} [$inst getName] -> lane]} {
    if {$lane < 2} {
      set center_west [expr {max($center_west, [$box xMax])}]
      dict set pin_ends $lane [list [$box xMax] 1 [$box yMin]]
    } else {
      set center_east [expr {min($center_east, [$box xMin])}]
      dict set pin_ends $lane [list [$box xMin] -1 [$box yMin]]
    }
  } else {
    lappend columns [list [$box xMin] [$box xMax]]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4} {
  error "anchors: expected four bank columns, found [llength $columns]"
}

# Hold a group of named cells in a box while the cells spread
# A region admits no other cells, so the taps inside the box join the group too.
proc anchor {name box patterns} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set master_type [[$inst getMaster] getType]
    if {$master_type eq "BLOCK"} continue
    set named 0
    set plain_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        set named 1
        break
      }
    }
    lassign [$inst getLocation] x y
    set inside [expr {$master_type ne "CORE" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
    if {$named || $inside} {
      $group addInst $inst
      incr members
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "anchors: %s in %.1f x %.1f um, %d cells" $name \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $members]
}

# Hold the register hub at the center, south of the banks
# The hub fans out to all four channel stages, so it must not drift toward the AXI bridge.
set half [expr {int($::env(ANCHOR_WIDTH_UM) * $dbu / 2)}]
set height [expr {int($::env(ANCHOR_HEIGHT_UM) * $dbu)}]
set middle [expr {($center_west + $center_east) / 2}]
anchor reg_hub [list [expr {$middle - $half}] [$die yMin] [expr {$middle + $half}] $height] \
  {u_reg_hub.* u_core_reset_sync.*}

# Hold the hub's response mux with the hub
# The mux that picks a channel's response for link_rdata has no name of its
# own, and left free its gates followed the channel stages. In a trial layout
# one bit ran from channel 3 through the center to a gate 200 um east of the
# hub and back, 740 um in one cycle. Its gates are found from the registers'
# data inputs back to the nearest registers.
set hub_group [$block findGroup reg_hub]
set frontier {}
foreach inst [$block getInsts] {
  if {![string match {u_reg_hub.link_r*} [string map {\\ ""} [$inst getName]]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend frontier $iterm
    }
  }
}
set cone {}
while {[llength $frontier]} {
  set frontier [lassign $frontier iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
    $hub_group addInst $inst
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier $input
      }
    }
  }
}
if {![llength $cone]} {
  error "anchors: no gate found in the hub's response mux"
}
puts "anchors: reg_hub holds [llength $cone] gates of the response mux"

# Hold each light row's crossbar input registers at the foot of its logic gap
# They take requests from all four channel stages, and their queues stand up the gap.
# The box sits on the highest rows below the banks.
foreach row {0 1} {
  set gap_west [lindex $columns [expr {2 * $row}] 1]
  set gap_east [lindex $columns [expr {2 * $row + 1}] 0]
  set gap_middle [expr {($gap_west + $gap_east) / 2}]
  set foot 0
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box xMin] <= $gap_middle && [$box xMax] >= $gap_middle && [$box yMax] <= $column_bottom} {
      set foot [expr {max($foot, [$box yMax])}]
    }
  }
  anchor light_lanes$row \
    [list [expr {$gap_middle - $half}] [expr {$foot - $height}] [expr {$gap_middle + $half}] $foot] \
    [list "u_light_row$row.lane_*"]
}

# Hold the outer partitions' channel stages in the south channel below their pins
# Left free, they drifted up to 300 um toward the center with the merge queues,
# and the wire from the partition's pins to them took more than the top's share
# of the period (run 07). The pins stand on the partition's center-facing edge,
# so the box starts below that edge, at the foot of the channel between the
# pair, and runs toward the center. The partitions' halos leave few rows in the
# south channel, so the box is wider than the others. The inner partitions'
# pins face the center, where their stages stay anyway.
if {[dict size $pin_ends] != 4} {
  error "anchors: expected four partitions, found [dict size $pin_ends]"
}
set width [expr {int($::env(CHANNEL_ANCHOR_WIDTH_UM) * $dbu)}]
foreach lane {0 3} {
  lassign [dict get $pin_ends $lane] edge direction channel_top
  set inst [$block findInst u_part$lane]
  set side_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {($direction > 0 && [$pin xMax] >= $edge) || ($direction < 0 && [$pin xMin] <= $edge)} {
      incr side_pins
    }
  }
  if {$side_pins == 0} {
    error "anchors: u_part$lane has no pin on its center-facing edge"
  }
  dict set outer_pins $lane $edge
  set x0 [expr {min($edge, $edge + $direction * $width)}]
  anchor channel$lane [list $x0 [$die yMin] [expr {$x0 + $width}] $channel_top] \
    [list "u_channel$lane.*"]
}

# Keep global placement off the south channel's east end, below u_part3
# That end holds no logic of its own, and the placer filled it with slices of
# the report merge's queue 3, 450 um from the counters that drive their clock
# gates (hhd_top run 32). The blockage is soft, so repair may still use it.
lassign [dict get $pin_ends 3] edge direction channel_top
set east_end [odb::dbBlockage_create $block [dict get $outer_pins 3] [$die yMin] [$die xMax] $channel_top]
$east_end setSoft
puts [format "anchors: south channel kept free from x %.1f um to the east end" [expr {[dict get $outer_pins 3] / double($dbu)}]]

# Hold the register link's stages at a third and two thirds of the way from the west end to the hub
# Left free, both stages stayed beside the bridge, and the second one drove
# 422 um to the hub's clock gates in one cycle (hhd_top run 12). The bridge and
# the hub stand at the south edge, so the stages take the south channel.
set west_end [expr {[$die xMin] + int($::env(WEST_CHANNEL_UM) * $dbu)}]
set link_width [expr {int($::env(LINK_ANCHOR_WIDTH_UM) * $dbu)}]
set link_top [lindex [dict get $pin_ends 0] 2]
foreach stage {0 1} {
  set x [expr {$west_end + ($middle - $west_end) * ($stage + 1) / 3}]
  anchor link$stage [list [expr {$x - $link_width / 2}] [$die yMin] [expr {$x + $link_width / 2}] $link_top] \
    [list "u_link_stage$stage.*"]
}

