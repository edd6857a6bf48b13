# Bump positions

# Put a bump of each supply on its own M9 straps, one row every bump pitch,
# the ground rows half a pitch above the power rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch $::env(BUMP_PITCH_UM)
set rows [expr {int(floor(($die_height - $pitch / 2.0) / $pitch)) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $pitch - $pitch / 2.0) / 2.0}]

# Find each supply's M9 and M8 straps
# A bump's pad covers a stretch of its M9 strap, so each bump is written as the
# points where the strap meets the same supply's M8 straps under the pad.
set pad_half [expr {$::env(BUMP_PAD_UM) / 2.0}]
set sources [open $::env(REPORTS_DIR)/power_sources.txt w]
set table [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $table "# Bump positions of hhd_top, written by flow/hhd_top/bumps.tcl\n\[power\]"
foreach {net row_offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set columns {}
  set rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M8"} {
        lappend rails [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set columns [lsort -real -unique $columns]
  set rails [lsort -real -unique $rails]
  if {$columns eq {} || $rails eq {}} {
    error "bumps: $net has no M9 or no M8 straps"
  }

  # Write a source at each M8 crossing under each bump's pad
  set points {}
  foreach x $columns {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_row + $row_offset + $row * $pitch}]
      set under 0
      foreach rail $rails {
        if {abs($rail - $y) > $pad_half} continue
        puts $sources [format "%s M9 %.3f %.3f" $net $x $rail]
        lappend points [format {["M9", %.3f, %.3f]} $x $rail]
        incr under
      }
      if {$under == 0} {
        error [format "bumps: no %s M8 strap under the pad at (%.3f, %.3f)" $net $x $y]
      }
    }
  }
  puts $table "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net on [llength $columns] straps x $rows rows, [llength $points] points"
}
close $sources
close $table
