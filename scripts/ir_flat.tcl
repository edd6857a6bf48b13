# Static IR drop of the flat block

set check ir_flat

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing setting $name"
  }
  return $::env($name)
}

proc input {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Read the values that a sign-off IR script sets
# Only the lines that set the named values are run, in a safe interpreter.
proc signoff_values {path names} {
  set parser [interp create -safe]
  $parser eval {namespace eval ::so {}}
  set stream [open [input $path]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $names} {
      if {[catch {$parser eval $line} error]} {
        fail "cannot read ::so::$name in $path: $error"
      }
    }
  }
  close $stream
  set values {}
  foreach name $names {
    if {[catch {$parser eval [list set ::so::$name]} value]} {
      fail "$path sets no ::so::$name"
    }
    dict set values $name $value
  }
  interp delete $parser
  return $values
}

set net_name [setting IR_NET]
set reports [setting IR_REPORTS]
file mkdir $reports
set top_values [signoff_values [setting IR_TOP_POWER] {volts watts ohms sources}]
set part_values [signoff_values [setting IR_PART_POWER] {volts watts}]
set volts [dict get $top_values volts]
if {$volts != [dict get $part_values volts]} {
  fail "the levels' supply voltages differ: $volts and [dict get $part_values volts] V"
}
puts "$check: $net_name, top powers from $::env(IR_TOP_POWER)"
puts "$check: $net_name, partition powers from $::env(IR_PART_POWER)"

foreach lef [setting IR_LEFS] {
  read_lef [input $lef]
}

# Take the partition's cells and grid
# Only cells that sign-off gave a power are copied, so fill and tap cells stay out.
read_def [input [setting IR_PART_DEF]]
set block [ord::get_db_block]
set part_master [$block getName]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the partition's die does not start at the origin"
}
set part_width [$die xMax]
set part_height [$die yMax]

set part_watts [dict get $part_values watts]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  if {![dict exists $part_watts $key]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $net_name} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {$pins eq {}} {
    fail "partition cell $name has no pin on $net_name"
  }
  set box [$inst getBBox]
  lappend cells [list $name [[$inst getMaster] getName] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins [dict get $part_watts $key]]
}
if {[llength $cells] != [dict size $part_watts]} {
  fail "[expr {[dict size $part_watts] - [llength $cells]}] partition cells of the power list are not in the layout"
}
set part_power 0.0
foreach cell $cells {
  set part_power [expr {$part_power + [lindex $cell end]}]
}

set part_net [$block findNet $net_name]
if {$part_net eq "NULL"} {
  fail "the partition has no net $net_name"
}
set shapes {}
set vias {}
foreach wire [$part_net getSWires] {
  foreach box [$wire getWires] {
    set type [$box getWireShapeType]
    if {![$box isVia]} {
      lappend shapes [list wire [[$box getTechLayer] getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lassign [$box getViaXY] x y
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      lappend shapes [list tech [[$box getTechVia] getName] $type $x $y]
      continue
    }
    set via_name [$via getName]
    if {![dict exists $vias $via_name]} {
      set boxes {}
      foreach via_box [$via getBoxes] {
        lappend boxes [list [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
      }
      dict set vias $via_name [list [expr {[$via hasParams] ? [$via getViaParams] : ""}] $boxes]
    }
    lappend shapes [list block $via_name $type $x $y]
  }
}
puts "$check: $net_name, $part_master: [llength $cells] cells with power ([format %.4f $part_power] W), [llength $shapes] grid shapes"

# Write a probe cell for the voltage where the top's grid lands on a partition
# The probe is a block with one small pin on the partition's top supply layer
# and draws nothing, so the solver reports the voltage of the grid node under
# it. It is read from LEF, because the timer does not see masters made in odb.
set part_layer ""
foreach shape $shapes {
  if {[lindex $shape 0] eq "wire"} {
    set layer [[ord::get_db_tech] findLayer [lindex $shape 1]]
    if {$part_layer eq "" || [$layer getRoutingLevel] > [$part_layer getRoutingLevel]} {
      set part_layer $layer
    }
  }
}
if {$part_layer eq ""} {
  fail "the partition has no $net_name wires"
}
set probe_lef [file join $reports ir_probe_$net_name.lef]
set stream [open $probe_lef w]
puts $stream "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO ir_probe_$net_name
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.064 BY 0.064 ;
  PIN $net_name
    DIRECTION INOUT ;
    USE [$part_net getSigType] ;
    PORT
      LAYER [$part_layer getName] ;
        RECT 0 0 0.064 0.064 ;
    END
  END $net_name
END ir_probe_$net_name
END LIBRARY"
close $stream

# Load the top
odb::dbChip_destroy [[ord::get_db] getChip]
read_lef $probe_lef
read_def [input [setting IR_TOP_DEF]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "the top has no net $net_name"
}
set top_wires [$net getSWires]
set sources [dict get $top_values sources]

# Apply a test case to the top, before anything is taken from its grid
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  puts "$check: $net_name, applying case $::env(IR_CASE)"
  source [input $::env(IR_CASE)]
}

# Orientation of a copied cell, by the partition's orientation
set turned {
  R0   {R0 R0 MY MY MX MX R180 R180}
  MY   {R0 MY MY R0 MX R180 R180 MX}
  MX   {R0 MX MX R0 MY R180 R180 MY}
  R180 {R0 R180 R180 R0 MY MX MX MY}
}

# Place a rectangle or a point of the partition in the top
proc frame_rect {frame xl yl xh yh} {
  lassign $frame x0 y0 width height flip_x flip_y
  if {$flip_x} {
    lassign [list [expr {$x0 + $width - $xh}] [expr {$x0 + $width - $xl}]] xl xh
  } else {
    lassign [list [expr {$x0 + $xl}] [expr {$x0 + $xh}]] xl xh
  }
  if {$flip_y} {
    lassign [list [expr {$y0 + $height - $yh}] [expr {$y0 + $height - $yl}]] yl yh
  } else {
    lassign [list [expr {$y0 + $yl}] [expr {$y0 + $yh}]] yl yh
  }
  list $xl $yl $xh $yh
}

proc frame_point {frame x y} {
  lrange [frame_rect $frame $x $y $x $y] 0 1
}

# A via may be copied under a mirror only if it is symmetric
proc symmetric {boxes flip_x flip_y} {
  set mirrored {}
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    if {$flip_x} {
      lassign [list [expr {-$xh}] [expr {-$xl}]] xl xh
    }
    if {$flip_y} {
      lassign [list [expr {-$yh}] [expr {-$yl}]] yl yh
    }
    lappend mirrored [list $layer $xl $yl $xh $yh]
  }
  expr {[lsort $mirrored] eq [lsort $boxes]}
}

proc via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Define the partition's own vias in the top, or reuse equal ones
dict for {via_name definition} $vias {
  lassign $definition params boxes
  set via [$block findVia $via_name]
  if {$via ne "NULL"} {
    if {[lsort [via_boxes $via]] ne [lsort $boxes]} {
      fail "via $via_name differs between the levels"
    }
    continue
  }
  set via [odb::dbVia_create $block $via_name]
  if {$params ne ""} {
    $via setViaParams $params
  } else {
    foreach box $boxes {
      odb::dbBox_create $via [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
    }
  }
  if {[lsort [via_boxes $via]] ne [lsort $boxes]} {
    fail "via $via_name was not copied exactly"
  }
}

# Take the partition instances out, each with its power, place and landings
set probe [[ord::get_db] findMaster ir_probe_$net_name]
set top_watts [dict get $top_values watts]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set part_name [$inst getName]
  set key [string map {\\ {}} $part_name]
  if {![dict exists $top_watts $key]} {
    fail "the top's power list has no $key"
  }
  set box [$inst getBBox]
  set landings {}
  foreach wire $top_wires {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] x y
      if {[$via getBottomLayer] eq $part_layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend landings [list $x $y]
      }
    }
  }
  if {$landings eq {}} {
    fail "the top's grid does not land on $part_name"
  }
  lappend parts [list $part_name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [dict get $top_watts $key] $landings]
  odb::dbInst_destroy $inst
}
if {$parts eq {}} {
  fail "the top has no instance of $part_master"
}

# Copy the partition into each of its places
set part_names {}
set copies [dict create]
set probes [dict create]
foreach part $parts {
  lassign $part part_name orient xl yl xh yh basis landings
  lappend part_names $part_name
  puts [format "%s: %s, %s draws %.4f W at the top, %.4f W in its cells" $check $net_name $part_name $basis $part_power]
  if {abs($basis - $part_power) > 1e-3 * $basis && ![info exists basis_fault]} {
    set basis_fault "the levels' power bases differ: the top gives $part_name [format %.4f $basis] W, the partition's cells [format %.4f $part_power] W"
  }
  if {![dict exists $turned $orient]} {
    fail "$part_name is placed $orient, which the copy does not turn"
  }
  if {$xh - $xl != $part_width || $yh - $yl != $part_height} {
    fail "$part_name is [expr {$xh - $xl}] x [expr {$yh - $yl}], the partition's die $part_width x $part_height"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set frame [list $xl $yl $part_width $part_height $flip_x $flip_y]

  # Copy the grid
  set wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind name type
    switch $kind {
      wire {
        odb::dbSBox_create $wire [$tech findLayer $name] {*}[frame_rect $frame {*}[lrange $shape 3 6]] $type
      }
      tech -
      block {
        set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
        if {($flip_x || $flip_y) && ![symmetric [via_boxes $via] $flip_x $flip_y]} {
          fail "via $name is not symmetric, so it cannot be copied into $part_name ($orient)"
        }
        odb::dbSBox_create $wire $via {*}[frame_point $frame {*}[lrange $shape 3 4]] $type
      }
    }
  }

  # Copy the cells
  set turns [dict get $turned $orient]
  foreach cell $cells {
    lassign $cell name master cell_orient cell_xl cell_yl cell_xh cell_yh pins power
    if {![dict exists $turns $cell_orient]} {
      fail "$part_name: cell $name is placed $cell_orient, which the copy does not turn"
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $part_name/$name]
    if {$copy eq "NULL"} {
      fail "cannot copy cell $name into $part_name"
    }
    $copy setOrient [dict get $turns $cell_orient]
    $copy setLocation {*}[lrange [frame_rect $frame $cell_xl $cell_yl $cell_xh $cell_yh] 0 1]
    $copy setPlacementStatus PLACED
    foreach pin $pins {
      [$copy findITerm $pin] connect $net
    }
    dict set copies [$copy getName] $power
  }

  # Put a probe on each landing
  set index 0
  foreach landing $landings {
    lassign $landing x y
    set copy [odb::dbInst_create $block $probe ${part_name}_supply_[incr index]]
    if {$copy eq "NULL"} {
      fail "cannot place a probe on $part_name"
    }
    $copy setLocation [expr {$x - 32}] [expr {$y - 32}]
    $copy setPlacementStatus PLACED
    [$copy findITerm $net_name] connect $net
    dict set probes [$copy getName] $part_name
  }
  puts "$check: $net_name, $part_name ($orient) copied, [llength $landings] landings of the top's grid"
}

# Set the layer resistances and supply voltages as sign-off does
dict for {layer ohms} [dict get $top_values ohms] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "no layer $layer for its resistance"
  }
  $tech_layer setResistance $ohms
}
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}

# Give every cell its sign-off power
set top_power 0.0
set found [llength $parts]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $copies $name]} {
    set_pdnsim_inst_power -inst $name -power [dict get $copies $name]
    continue
  }
  set key [string map {\\ {}} $name]
  if {[dict exists $top_watts $key]} {
    set_pdnsim_inst_power -inst $name -power [dict get $top_watts $key]
    set top_power [expr {$top_power + [dict get $top_watts $key]}]
    incr found
  } else {
    set_pdnsim_inst_power -inst $name -power 0
  }
}
if {$found != [dict size $top_watts]} {
  fail "[expr {[dict size $top_watts] - $found}] cells of the top's power list are not in the layout"
}
set total [expr {$top_power + [llength $parts] * $part_power}]
puts [format "%s: %s, %.4f W in the top's own cells, %.4f W in all" $check $net_name $top_power $total]

# Feed the net at the bumps alone
# The top's supply pins are whole M9 straps, so they become plain wires, and
# one new pin carries a box at each of sign-off's sources.
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} {
  set term [odb::dbBTerm_create $net $net_name]
}
set pin [odb::dbBPin_create $term]
foreach source $sources {
  lassign $source layer box
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
}
$pin setPlacementStatus FIRM
puts "$check: $net_name, [llength $sources] sources"

# Solve
set voltages [file join $reports $net_name.voltage.csv]
file delete $voltages
if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages -enable_em} error]} {
  fail "$net_name: the solver stopped: $error"
}

# Sort the drops by where the cell is
# Drops are taken from the supply's own voltage, towards ground on VSS.
set ground [expr {[$net getSigType] eq "GROUND"}]
set worst [dict create]
set counts [dict create]
foreach group {top pins partition} {
  dict set worst $group [list -1.0 "" 0 0 0]
}
set stream [open [input $voltages]]
gets $stream header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  fail "$voltages: unexpected header '$header'"
}
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    fail "$voltages: unparsed line '$line'"
  }
  lassign $fields name pin layer x y voltage
  foreach number [list $x $y $voltage] {
    if {![string is double -strict $number]} {
      fail "$voltages: unparsed line '$line'"
    }
  }
  if {$voltage < 0 || $voltage > $volts} {
    if {![info exists stray]} {
      set stray "$name ($x, $y) at $voltage V"
    }
    incr strays
    continue
  }
  set drop [expr {$ground ? $voltage : $volts - $voltage}]
  if {[dict exists $probes $name]} {
    set group pins
  } elseif {[dict exists $copies $name]} {
    set group partition
  } else {
    set group top
  }
  dict incr counts $group
  if {$drop > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $drop $name $x $y 1]
  }
}
close $stream
if {[info exists stray]} {
  fail "$net_name: the solver gave $strays voltages outside 0 to $volts V, the first $stray"
}
foreach {group expected} [list pins [dict size $probes] partition [dict size $copies]] {
  if {![dict exists $counts $group] || [dict get $counts $group] != $expected} {
    fail "$net_name: the solver gave [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] voltages for $expected $group cells"
  }
}

# Hold each figure to its limit, from the power grid plan
set limits {top 1.5 pins 1.5 partition 2.5}
set titles {top "top's own cells" pins "partition landings (top's part)" partition "partition cells (both levels)"}
set report [open [file join $reports $net_name.rpt] w]
puts $report "Static IR drop of the flat block, $net_name at $volts V\n"
set faults {}
foreach group {top pins partition} {
  lassign [dict get $worst $group] drop name x y seen
  if {!$seen} {
    fail "$net_name: no voltage for any of the [dict get $titles $group]"
  }
  set percent [expr {100.0 * $drop / $volts}]
  set limit [dict get $limits $group]
  set line [format "%-36s %6.3f %% (%5.2f mV, limit %.1f %%) at %s (%s, %s)" \
    [dict get $titles $group] $percent [expr {1000.0 * $drop}] $limit $name $x $y]
  puts $report $line
  puts "$check: $net_name, $line"
  if {$percent > $limit} {
    lappend faults [format "%s %.3f%% over %.1f%%" [dict get $titles $group] $percent $limit]
  }
}
close $report
if {[info exists basis_fault]} {
  lappend faults $basis_fault
}
if {$faults ne {}} {
  fail "$net_name: [join $faults {, }]"
}
puts "PASS $check $net_name: every drop within its limit"
