# Partition pins

source [file join [file dirname [info script]] way_macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set slice [expr {$width / [way_count $block]}]
set layer $::env(HHD_PIN_LAYER)
set pitch $::env(HHD_PIN_PITCH)
set strap_pitch $::env(HHD_STRAP_PITCH)
set strap_offset $::env(HHD_STRAP_OFFSET)

# Keep pins off the vertical supply straps, which run to both edges
proc clear_of_straps {x} {
  upvar strap_pitch strap_pitch strap_offset strap_offset
  set phase [expr {fmod($x - $strap_offset, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  return [expr {$phase > 0.6 && $phase < $strap_pitch - 0.3}]
}

# Place a list of ports along the north or south edge, one pitch apart, skipping the straps
proc place_run {ports edge_y start step} {
  upvar layer layer pitch pitch strap_pitch strap_pitch strap_offset strap_offset
  set x $start
  foreach port $ports {
    while {![clear_of_straps $x]} {
      set x [expr {$x + $step * $pitch}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $step * $pitch}]
  }
  return $x
}

# Place a list of ports up the east edge, one pitch apart, from the first track at or above start
proc place_column {ports edge_x start} {
  upvar side_layer side_layer side_pitch side_pitch block block dbu dbu
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $side_layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set y [expr {$origin + ceil(($start - $origin) / $step - 1e-6) * $step}]
  foreach port $ports {
    place_pin -pin_name $port -layer $side_layer -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
  }
  return $y
}

# Find the ports that match patterns, buses in bit order
proc ports_matching {patterns} {
  upvar block block
  set keys {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        lappend keys [list $pattern [regsub {\[[0-9]+\]$} $name ""] $bit $name]
        break
      }
    }
  }
  set ordered [lsort -index 1 [lsort -integer -index 2 $keys]]
  set ports {}
  foreach pattern $patterns {
    foreach key [lsearch -all -inline -index 0 -exact $ordered $pattern] {
      lappend ports [lindex $key 3]
    }
  }
  return $ports
}

# Center the update port over way 0, with room for the straps it skips
set update_ports [ports_matching {upd_valid upd_*}]
set update_span [expr {[llength $update_ports] * $pitch * 1.2}]
set x [expr {$slice / 2.0 - $update_span / 2.0}]
place_run $update_ports $height $x 1
puts [format "pins: %d update pins on the north edge from x = %.2f um" [llength $update_ports] $x]

# Line up the center-bound ports up the east edge, clock lowest, from just
# above the south macros that the macro step seats on the south edge. On the
# south edge they met the neighbouring partition's traffic in the top's south
# channel, which could not hold both (hhd_top run 40). On the east edge the
# inner partitions' ports face the center, and the outer ones' a channel down
# to the south channel.
set side_layer $::env(HHD_SIDE_PIN_LAYER)
set side_pitch $::env(HHD_SIDE_PIN_PITCH)
set south_macro_top 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set south_macro_top [expr {max($south_macro_top, double([$master getHeight]) / $dbu)}]
  }
}
set groups [list \
  [ports_matching {clk rst_n}] \
  [ports_matching {cfg_req_* cfg_rsp_*}] \
  [ports_matching {rpt_*}] \
  [ports_matching {lreq_*}] \
  [ports_matching {scan_en test_mode scan_in* scan_out*}]]
set group_gap 1.0
set start [expr {$south_macro_top + $::env(HHD_SIDE_PIN_MARGIN)}]
set y $start
foreach group $groups {
  set y [place_column $group $width $y]
  set y [expr {$y + $group_gap}]
}
puts [format "pins: east edge pins from y = %.2f to %.2f um" $start $y]

# Stop on a port that no group placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: port [$bterm getName] has no place in the partition's pin plan"
  }
}
