# Supply vias beside SRAM pin wires
#
# The VSS strap on M5 runs along the west edge of two way SRAMs, where the
# SRAMs' M4 signal pins end. Its VIA45 pads on the SRAMs' M4 rails come
# 29 nm from the ends of the router's pin wires, and the M4 line-end spacing
# is 40 nm (M4.S.2). The SRAM view is an empty cell, so the partition's own
# DRC passes, but the top's GDS shows the gap. Each such via is taken out
# when its rail keeps another via to a strap over the same SRAM.

read_db $::env(HHD_VIA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_space [expr {round($::env(HHD_VIA_MIN_SPACE_UM) * $dbu)}]

# The M4 pad of a via box, or an empty list
proc m4_pad {box} {
  foreach shape [$box getViaBoxes] {
    if {[[$shape getTechLayer] getName] eq "M4"} {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return {}
}

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $srams]} {
  error "supply_via_spacing: no SRAM in the partition"
}

# Collect the supply via pads over each SRAM
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set pad [m4_pad $box]
      if {![llength $pad]} continue
      lassign $pad px0 py0 px1 py1
      foreach sram $srams {
        lassign $sram name sx0 sy0 sx1 sy1
        if {$px0 >= $sx0 && $px1 <= $sx1 && $py0 >= $sy0 && $py1 <= $sy1} {
          lappend pads [list $box [$net getName] $name {*}$pad]
          break
        }
      }
    }
  }
}

# Collect the M4 signal shapes of the nets that reach an SRAM pin
set sram_names [lmap sram $srams { lindex $sram 0 }]
set signal_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $sram_names} {
      set reaches 1
      break
    }
  }
  if {!$reaches} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
          lappend signal_shapes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M4"} {
      lappend signal_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
puts "supply_via_spacing: [llength $srams] SRAMs, [llength $pads] supply via pads on M4 over them, [llength $signal_shapes] M4 signal shapes of their nets"

# Sort the signal shapes into bands of 200 database units by height
set band 200
set bands [dict create]
foreach signal $signal_shapes {
  lassign $signal qx0 qy0 qx1 qy1
  for {set key [expr {$qy0 / $band}]} {$key <= $qy1 / $band} {incr key} {
    dict lappend bands $key $signal
  }
}

# Find the pads that face a signal shape across less than the line-end space
set close {}
foreach pad $pads {
  lassign $pad box net sram px0 py0 px1 py1
  set nearby {}
  for {set key [expr {$py0 / $band}]} {$key <= $py1 / $band} {incr key} {
    if {[dict exists $bands $key]} {
      lappend nearby {*}[dict get $bands $key]
    }
  }
  foreach signal $nearby {
    lassign $signal qx0 qy0 qx1 qy1
    if {$qy1 <= $py0 || $qy0 >= $py1} continue
    set gap [expr {max($qx0 - $px1, $px0 - $qx1)}]
    if {$gap > 0 && $gap < $min_space} {
      lappend close [list $pad $gap]
      break
    }
  }
}

# Take each one out while its rail keeps another via over the same SRAM
set flagged [lmap item $close { lindex $item 0 0 }]
set removed 0
foreach item $close {
  lassign $item pad gap
  lassign $pad box net sram px0 py0 px1 py1
  set others 0
  foreach other $pads {
    lassign $other obox onet osram ox0 oy0 ox1 oy1
    if {$onet eq $net && $osram eq $sram && $oy0 < $py1 && $oy1 > $py0 && $obox ni $flagged} {
      incr others
    }
  }
  if {$others == 0} {
    error "supply_via_spacing: the $net via at ([expr {double($px0) / $dbu}], [expr {double($py0) / $dbu}]) over $sram is its rail's only one"
  }
  puts [format "supply_via_spacing: %s via at (%.3f, %.3f) over %s, %d nm from a pin wire, %d more on its rail" \
    $net [expr {double($px0) / $dbu}] [expr {double($py0) / $dbu}] $sram $gap $others]
  odb::dbSBox_destroy $box
  incr removed
}
puts "supply_via_spacing: $removed supply vias taken out"
write_db $::env(HHD_VIA_DB)
