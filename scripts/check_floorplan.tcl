# Floorplan and scan check

# Targets by level, from the specification's floorplan and test plan.
# The partition's outline is sized from the synthesized netlist at 62%, before
# taps, buffering and resizing add their area and before the outline snaps to
# whole row pairs and slices, so a placed partition is held to 62% within 3
# points.
set targets {
  hhd_part {
    utilization_pct      62.0
    utilization_points   3.0
    layers               {M1 M6}
    chains               8
    chain_flops          1800
    pins {
      {north way0    {upd_*}}
      {east  any     {lreq_* rpt_* cfg_* clk rst_n scan_* test_mode}}
    }
    orientations {
      north_west MY
      north_east R0
      south_west R180
      south_east MX
    }
  }
  hhd_top {
    layers               {M1 M7}
    chains               44
    partition_chains     8
    chain_flops          1500
    channel_um           12.0
    pins {
      {north u_part0 {upd0_*}}
      {north u_part1 {upd1_*}}
      {north u_part2 {upd2_*}}
      {north u_part3 {upd3_*}}
      {west  any     {s_axi_* axi_clk axi_rst_n}}
      {south center  {rpt_* clk rst_n}}
      {south any     {scan_* test_mode}}
    }
    orientations {
      u_part0 R0
      u_part1 R0
      u_part2 MY
      u_part3 MY
    }
  }
}

# Cells that hold state, scan flops, and cells that a chain may pass through
set storage_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set scan_pattern {^SDF}
set repeater_pattern {^(BUF|HB|INV|CKINV|CKBUF)}
set clock_gate_pattern {^ICG}
set synchronizer_pattern {*reset_sync*}

set failures {}
set notes {}

proc fail {section message} {
  lappend ::failures $section
  puts "  FAIL $section: $message"
}

proc pass {section message} {
  puts "  ok   $section: $message"
}

proc note {message} {
  puts "  note $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Read the inputs
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF FLOORPLAN_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check_floorplan: $name is not set"
    exit 1
  }
}
set level $::env(FLOORPLAN_LEVEL)
if {![dict exists $targets $level]} {
  puts "FAIL check_floorplan: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
set root [file dirname [file dirname [file normalize [info script]]]]
set config [file join $root flow $level config.mk]
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
  set config $::env(FLOORPLAN_CONFIG)
}
set expect_unstitched [expr {[info exists ::env(FLOORPLAN_EXPECT_UNSTITCHED)] && $::env(FLOORPLAN_EXPECT_UNSTITCHED) eq "1"}]
puts "check_floorplan: level $level"
puts "check_floorplan: layout $::env(FLOORPLAN_DEF)"
puts "check_floorplan: settings $config"

# Read the flow's settings, as make would assign them
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    regsub {#.*$} $line "" line
    if {![regexp {^\s*(?:export\s+)?([A-Za-z0-9_]+)\s*([?:]?)=\s*(.*?)\s*$} $line -> key kind value]} {
      continue
    }
    if {$kind eq "?" && [dict exists $settings $key]} {
      continue
    }
    dict set settings $key [string trim $value]
  }
  close $file
  return $settings
}

proc setting {key} {
  if {![dict exists $::settings $key]} {
    return ""
  }
  set value [dict get $::settings $key]
  if {[string first "\$" $value] >= 0} {
    error "setting $key = $value refers to make variables"
  }
  return $value
}

if {[catch {set settings [read_settings $config]} message]} {
  puts "FAIL check_floorplan: cannot read the settings: $message"
  exit 1
}

# Load the layout
if {[catch {
  foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOORPLAN_DEF)
} message]} {
  puts "FAIL check_floorplan: cannot read the layout: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL check_floorplan: the layout is not of $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check_floorplan: die %.3f x %.3f um" $die_width $die_height]

# Sort the instances
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros"

# Judge placement status first, since every figure below needs it
puts "check_floorplan: placement"
if {$unplaced > 0} {
  fail placement "$unplaced instances are not placed"
} else {
  pass placement "every instance is placed"
}

# Judge utilization: cells, taps and macros over the core
puts "check_floorplan: utilization"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set macro_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
if {$core_area <= 0.0} {
  fail utilization "the layout has no core area"
} else {
  set utilization [expr {100.0 * $used_area / $core_area}]
  set figure [format "%.1f%% (%.0f um2 of cells and taps, %.0f um2 of macros, core %.0f um2)" \
    $utilization [expr {$used_area - $macro_area}] $macro_area $core_area]
  if {[dict exists $target utilization_pct]} {
    set goal [dict get $target utilization_pct]
    set points [dict get $target utilization_points]
    if {abs($utilization - $goal) > $points} {
      fail utilization "$figure, target $goal% +-$points points"
    } else {
      pass utilization "$figure, target $goal% +-$points points"
    }
  } else {
    note "utilization $figure; the specification sets no target at this level"
  }
}

# Judge keep-outs: no cell closer to a macro than the settings' halo
puts "check_floorplan: keep-outs"
set halo_x ""
set halo_y ""
if {[catch {
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
} message]} {
  fail keep-outs $message
} elseif {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  fail keep-outs "the settings state no macro halo in um (MACRO_ROWS_HALO_X '$halo_x', MACRO_ROWS_HALO_Y '$halo_y')"
} elseif {$halo_x <= 0.0 && $halo_y <= 0.0} {
  fail keep-outs "the settings' macro halo is zero"
} else {
  set keep_outs {}
  set marked 0
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    if {[$inst getHalo] ne "NULL"} {
      incr marked
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
      incr marked
    }
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep_out $keep_outs {
      lassign $keep_out name left bottom right top
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        lappend intruders "[$inst getName] by [plain $name]"
      }
    }
  }
  set halo [format "%.3f x %.3f um" $halo_x $halo_y]
  note "$marked of [llength $macros] macros carry a halo or placement blockage in the layout"
  if {[llength $macros] == 0} {
    fail keep-outs "the layout has no macros"
  } elseif {[llength $intruders] > 0} {
    fail keep-outs "[llength $intruders] cells lie within the halo of $halo, first: [lrange $intruders 0 4]"
  } else {
    pass keep-outs "no cell within the halo of $halo around [llength $macros] macros"
  }
}

# Find the regions that pins and channels refer to
set partitions {}
foreach inst $macros {
  if {[regexp {^u_part([0-9]+)$} [$inst getName] -> lane]} {
    dict set partitions $lane $inst
  }
}
set ways {}
foreach inst $macros {
  if {[regexp {g_way\[([0-9]+)\]\.u_way\.u_mem_d([01])_(lo|hi)\.u_macro$} [plain [$inst getName]] -> way half side]} {
    dict lappend ways $way [list $inst $half $side]
  }
}

proc region_span {region} {
  global level die_width partitions ways
  switch -glob -- $region {
    any {
      return [list 0.0 $die_width]
    }
    way0 {
      return [list 0.0 [expr {$die_width / max(1, [dict size $ways])}]]
    }
    east {
      return [list [expr {$die_width / 2.0}] $die_width]
    }
    u_part* {
      set lane [string range $region 6 end]
      if {![dict exists $partitions $lane]} {
        error "no instance $region"
      }
      set box [[dict get $partitions $lane] getBBox]
      return [list [um [$box xMin]] [um [$box xMax]]]
    }
    center {
      foreach lane {1 2} {
        if {![dict exists $partitions $lane]} {
          error "no instance u_part$lane"
        }
      }
      return [list [um [[[dict get $partitions 1] getBBox] xMax]] [um [[[dict get $partitions 2] getBBox] xMin]]]
    }
  }
  error "unknown region $region"
}

# Judge pin sides: each port on its edge and within its span
puts "check_floorplan: pin sides"
set rules [dict get $target pins]
set misplaced {}
set judged 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $rules {
    foreach pattern [lindex $candidate 2] {
      if {[string match $pattern $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no planned side"
    continue
  }
  lassign $rule side region
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
  }
  if {$boxes eq {}} {
    lappend misplaced "$name is not placed"
    continue
  }
  incr judged
  foreach box $boxes {
    set gaps [dict create \
      north [expr {[$die yMax] - [$box yMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      west [expr {[$box xMin] - [$die xMin]}] \
      east [expr {[$die xMax] - [$box xMax]}]]
    set edge none
    dict for {candidate gap} $gaps {
      if {$gap <= 0} {
        set edge $candidate
      }
    }
    if {$edge ne $side} {
      lappend misplaced "$name on the $edge edge, planned $side"
      break
    }
    if {[catch {set span [region_span $region]} message]} {
      lappend misplaced "$name: $message"
      break
    }
    if {$side in {north south}} {
      set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lassign $span low high
      if {$position < $low || $position > $high} {
        lappend misplaced [format "%s at x = %.2f um, outside %s (%.2f to %.2f um)" $name $position $region $low $high]
        break
      }
    }
  }
}
if {$judged == 0 && $misplaced eq {}} {
  fail pins "the layout has no signal ports"
} elseif {[llength $misplaced] > 0} {
  fail pins "[llength $misplaced] ports off their planned side: [lrange $misplaced 0 5]"
} else {
  pass pins "$judged ports on their planned sides"
}

# Judge macro orientation
puts "check_floorplan: macro orientation"
set orientations [dict get $target orientations]
set turned {}
set counted 0
if {$level eq "hhd_part"} {
  if {[dict size $ways] == 0} {
    lappend turned "the layout has no way macros"
  }
  set previous_x -1
  foreach way [lsort -integer [dict keys $ways]] {
    set members [dict get $ways $way]
    if {[llength $members] != 4} {
      lappend turned "way $way has [llength $members] macros, not 4"
      continue
    }

    # Name each macro's corner from its place in the way
    set by_height [lsort -real -index 1 [lmap member $members {
      list $member [um [[[lindex $member 0] getBBox] yMin]]
    }]]
    set south [lsort -real -index 1 [lmap entry [lrange $by_height 0 1] {
      list [lindex $entry 0] [um [[[lindex $entry 0 0] getBBox] xMin]]
    }]]
    set north [lsort -real -index 1 [lmap entry [lrange $by_height 2 3] {
      list [lindex $entry 0] [um [[[lindex $entry 0 0] getBBox] xMin]]
    }]]
    foreach {corner entry} [list south_west [lindex $south 0] south_east [lindex $south 1] \
                                 north_west [lindex $north 0] north_east [lindex $north 1]] {
      lassign [lindex $entry 0] inst half side
      set orient [$inst getOrient]
      set planned [dict get $orientations $corner]
      incr counted
      if {$orient ne $planned} {
        lappend turned "[plain [$inst getName]] at the way's [string map {_ -} $corner] corner is $orient, planned $planned"
      }
      if {($half == 0) != [string match north* $corner]} {
        lappend turned "[plain [$inst getName]] sits in the [lindex [split $corner _] 0] pair, planned for deep half 0 in the north pair"
      }
    }

    # Keep way 0 at the west end, the outer end of an unmirrored partition
    set west [lindex $north 0 1]
    if {$west <= $previous_x} {
      lappend turned "way $way lies west of way [expr {$way - 1}]"
    }
    set previous_x $west
  }
} else {
  dict for {name planned} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend turned "$name is missing"
      continue
    }
    incr counted
    if {[$inst getOrient] ne $planned} {
      lappend turned "$name is [$inst getOrient], planned $planned"
    }
  }

  # Face each light row's two bank columns toward the gap between them
  foreach row {0 1} {
    set banks {}
    foreach inst $macros {
      if {[string match "u_light_row$row.*" [plain [$inst getName]]]} {
        lappend banks $inst
      }
    }
    if {$banks eq {}} {
      lappend turned "light row $row has no banks"
      continue
    }
    set centers [lmap inst $banks {
      set box [$inst getBBox]
      expr {([$box xMin] + [$box xMax]) / 2}
    }]
    set middle [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2}]
    foreach inst $banks center $centers {
      set pin_sum 0.0
      set pin_count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr pin_count
      }
      incr counted
      if {$pin_count == 0} {
        lappend turned "[plain [$inst getName]] has no signal pins"
        continue
      }
      set pins_east [expr {$pin_sum / $pin_count > $center}]
      set column_west [expr {$center < $middle}]
      if {$pins_east != $column_west} {
        lappend turned "[plain [$inst getName]] ([$inst getOrient]) turns its pins away from its row's gap"
      }
    }
  }
}
if {[llength $turned] > 0} {
  fail orientation "[llength $turned] faults: [lrange $turned 0 5]"
} elseif {$level eq "hhd_part"} {
  pass orientation "$counted macros in [dict size $ways] ways as planned"
} else {
  pass orientation "$counted partitions and banks as planned"
}

# Compare the way count with the RTL's sizing parameter
if {$level eq "hhd_part"} {
  set rtl [file join $root rtl hhd_part.v]
  set heavy_ways "unknown"
  if {![catch {open $rtl} file]} {
    regexp {parameter\s+HEAVY_WAYS\s*=\s*([0-9]+)} [read $file] -> heavy_ways
    close $file
  }
  note "the layout holds [dict size $ways] ways; HEAVY_WAYS in the RTL is $heavy_ways"
}

# Judge top channels: gaps between the partitions and center macros and the die edges
if {[dict exists $target channel_um]} {
  puts "check_floorplan: channels"
  set limit [dict get $target channel_um]
  set channels {}
  if {[dict size $partitions] != 4} {
    fail channels "expected four partitions, found [dict size $partitions]"
  } else {
    set boxes [lmap lane {0 1 2 3} {[dict get $partitions $lane] getBBox}]
    foreach lane {0 1 2 3} box $boxes {
      lappend channels [list "north of u_part$lane" [um [expr {[$die yMax] - [$box yMax]}]]]
      lappend channels [list "south of u_part$lane" [um [expr {[$box yMin] - [$die yMin]}]]]
    }
    lappend channels [list "west end" [um [expr {[[lindex $boxes 0] xMin] - [$die xMin]}]]]
    lappend channels [list "east end" [um [expr {[$die xMax] - [[lindex $boxes 3] xMax]}]]]
    lappend channels [list "between u_part0 and u_part1" [um [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]]
    lappend channels [list "between u_part2 and u_part3" [um [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]]

    # Take each center column against the edge that it stands on; the far side is the center's logic area
    set columns {}
    foreach inst $macros {
      if {[regexp {^u_part[0-9]+$} [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      dict lappend columns [$box xMin] $box
    }
    set column_edges [lsort -integer [dict keys $columns]]
    set west_column [lindex $column_edges 0]
    set east_column [dict get $columns [lindex $column_edges end]]
    lappend channels [list "between u_part1 and the center" [um [expr {$west_column - [[lindex $boxes 1] xMax]}]]]
    lappend channels [list "between the center and u_part2" [um [expr {[[lindex $boxes 2] xMin] - [[lindex $east_column 0] xMax]}]]]
    dict for {x column} $columns {
      set column_top [tcl::mathfunc::max {*}[lmap box $column {$box yMax}]]
      set column_bottom [tcl::mathfunc::min {*}[lmap box $column {$box yMin}]]
      set north_gap [um [expr {[$die yMax] - $column_top}]]
      set south_gap [um [expr {$column_bottom - [$die yMin]}]]
      set name [format "center column at x = %.2f um" [um $x]]
      if {$north_gap <= $south_gap} {
        lappend channels [list "north of $name" $north_gap]
      } else {
        lappend channels [list "south of $name" $south_gap]
      }
    }
    set wide {}
    foreach channel $channels {
      lassign $channel name width
      puts [format "         %-45s %7.2f um" $name $width]
      if {$width > $limit + 1e-6} {
        lappend wide [format "%s %.2f um" $name $width]
      } elseif {$width < -1e-6} {
        lappend wide [format "%s overlaps by %.2f um" $name [expr {-$width}]]
      }
    }
    if {[llength $wide] > 0} {
      fail channels "[llength $wide] channels wider than $limit um or overlapped: $wide"
    } else {
      pass channels "[llength $channels] channels, each at most $limit um"
    }
  }
}

# Follow a net forward through repeaters to the scan endpoints it reaches
proc scan_endpoints {net} {
  global block repeater_pattern scan_pattern
  set endpoints {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend endpoints [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend endpoints [list partition $pin $iterm]
        }
      } elseif {[regexp $scan_pattern [$master getName]] && $pin eq "SI"} {
        lappend endpoints [list flop $pin $iterm]
      } elseif {[regexp $repeater_pattern [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $endpoints
}

# Follow a clock net back through repeaters and clock gates to its source
proc clock_source {net} {
  global repeater_pattern clock_gate_pattern clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set source "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[regexp $repeater_pattern $master] || [regexp $clock_gate_pattern $master]} {
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {$pin in {A CLK} && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
        }
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

# Judge scan chains: trace each from scan_in to scan_out
puts "check_floorplan: scan chains"
set chain_limit [dict get $target chain_flops]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set inputs $index $bterm
  }
}
set output_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[[0-9]+\]$}]]
set chain_faults {}
set unstitched {}
set on_chain {}
set partition_chains {}
set longest 0
if {[dict size $inputs] != [dict get $target chains] || $output_count != [dict get $target chains]} {
  lappend chain_faults "[dict size $inputs] scan inputs and $output_count scan outputs, planned [dict get $target chains] chains"
}

# Collect the nets that scan_en reaches
set enable_nets {}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  lappend chain_faults "no scan_en port"
} else {
  set queue [list [$enable_port getNet]]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $enable_nets $net]} {
      continue
    }
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp $repeater_pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

foreach index [lsort -integer [dict keys $inputs]] {
  set net [[dict get $inputs $index] getNet]
  set flops 0
  set through {}
  set domains {}
  set ended 0
  if {$net eq "NULL"} {
    lappend unstitched $index
    continue
  }
  set first 1
  while {1} {
    set endpoints [scan_endpoints $net]
    if {$first && $endpoints eq {}} {
      lappend unstitched $index
      set ended 1
      break
    }
    set first 0
    if {[llength $endpoints] != 1} {
      lappend chain_faults "chain $index forks or breaks at net [plain [$net getName]] ([llength $endpoints] scan endpoints)"
      break
    }
    lassign [lindex $endpoints 0] kind pin object
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $pin"
      }
      set ended 1
      break
    }
    set inst [$object getInst]
    set member [expr {$kind eq "partition" ? "$inst/$pin" : $inst}]
    if {[dict exists $on_chain $member]} {
      lappend chain_faults "chain $index meets [plain [$inst getName]] $pin a second time"
      break
    }
    dict set on_chain $member $index
    if {$kind eq "partition"} {
      lappend through "[$inst getName]/$pin"
      dict lappend partition_chains [$inst getName] $index
      set next [$inst findITerm [string map {scan_in scan_out} $pin]]
    } else {
      incr flops
      set enable [$inst findITerm SE]
      if {[$enable getNet] eq "NULL" || ![dict exists $enable_nets [$enable getNet]]} {
        lappend chain_faults "[plain [$inst getName]] on chain $index has SE off scan_en"
      }
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne "NULL"} {
        dict set domains [clock_source [$clock getNet]] 1
      }
      set next [$inst findITerm QN]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      lappend chain_faults "chain $index stops at [plain [$inst getName]]"
      break
    }
    set net [$next getNet]
  }
  if {[lsearch -exact $unstitched $index] >= 0} {
    continue
  }
  set longest [expr {max($longest, $flops)}]
  if {$flops > $chain_limit} {
    lappend chain_faults "chain $index holds $flops flops, over $chain_limit"
  }
  if {[dict size $domains] > 1} {
    lappend chain_faults "chain $index spans clock sources [dict keys $domains]"
  }
  if {[llength $through] > 1} {
    lappend chain_faults "chain $index passes through [llength $through] partitions"
  }
  if {[llength $through] == 1 && $flops > 0} {
    lappend chain_faults "chain $index adds $flops of the top's flops to a partition's chain"
  }
  set detail [expr {$through eq {} ? "$flops flops" : "through [join $through]"}]
  puts "         chain $index: $detail[expr {[dict size $domains] == 1 ? ", clock [dict keys $domains]" : ""}]"
}

# Check that every partition carries its share of chains
if {[dict exists $target partition_chains]} {
  set share [dict get $target partition_chains]
  dict for {lane inst} $partitions {
    set name [$inst getName]
    set count [expr {[dict exists $partition_chains $name] ? [llength [dict get $partition_chains $name]] : 0}]
    if {$count != $share} {
      lappend chain_faults "$name carries $count chains, planned $share"
    }
  }
}

# Check that every flop but the reset synchronizers' is on a chain
set storage 0
set off_chain {}
foreach inst $cells {
  if {![regexp $storage_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $synchronizer_pattern [$inst getName]]} {
    continue
  }
  incr storage
  if {![dict exists $on_chain $inst]} {
    lappend off_chain [plain [$inst getName]]
  }
}

# Check that this level's own chains can hold its flops, stitched or not
set own_chains [expr {[dict size $inputs] - [llength [concat {*}[dict values $partition_chains]]]}]
if {$storage > $own_chains * $chain_limit} {
  lappend chain_faults "$storage flops need [expr {($storage + $chain_limit - 1) / $chain_limit}] chains of at most $chain_limit, this level has $own_chains of its own"
}

if {$unstitched ne {}} {
  set range "[llength $unstitched] of [dict size $inputs] chains ([lindex $unstitched 0] to [lindex $unstitched end])"
  if {$expect_unstitched} {
    puts "  NOT JUDGED chains: $range are not stitched yet; accepted because FLOORPLAN_EXPECT_UNSTITCHED=1"
    lappend notes "chains not judged: $range unstitched"
    note "[llength $off_chain] of $storage flops are off the traced chains"
  } else {
    fail chains "$range are not stitched yet, so the chains are not judged (set FLOORPLAN_EXPECT_UNSTITCHED=1 to accept that before stitching)"
  }
} elseif {[llength $off_chain] > 0} {
  lappend chain_faults "[llength $off_chain] of $storage flops are on no chain, first: [lrange $off_chain 0 4]"
}
if {[llength $chain_faults] > 0} {
  fail chains "[llength $chain_faults] faults: [lrange $chain_faults 0 5]"
} elseif {$unstitched eq {}} {
  set passing [dict size $partition_chains]
  set through_count [llength [concat {*}[dict values $partition_chains]]]
  if {$through_count > 0} {
    pass chains "[dict size $inputs] chains, $through_count of them through $passing partitions, hold all $storage of this level's flops, the longest $longest (limit $chain_limit)"
  } else {
    pass chains "[dict size $inputs] chains hold all $storage flops, the longest $longest (limit $chain_limit)"
  }
}

# Judge routing layers: settings, port pins and signal wires
puts "check_floorplan: routing layers"
proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}
lassign [dict get $target layers] lowest highest
set low_level [routing_level $lowest]
set high_level [routing_level $highest]
set layer_faults {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[catch {set value [setting $key]} message]} {
    lappend layer_faults $message
    continue
  }
  if {$value eq ""} {
    lappend layer_faults "the settings state no $key"
    continue
  }
  if {[catch {set value_level [routing_level $value]} message]} {
    lappend layer_faults "$key: $message"
    continue
  }
  if {$value_level < $low_level || $value_level > $high_level} {
    lappend layer_faults "$key = $value, outside $lowest to $highest"
  }
  pass layers "$key = $value"
}
foreach key {MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[catch {set value [setting $key]} message]} {
    lappend layer_faults $message
    continue
  }
  if {$value eq ""} {
    continue
  }
  if {[catch {set value_level [routing_level $value]} message] || $value_level < $low_level || $value_level > $high_level} {
    lappend layer_faults "$key = $value, outside $lowest to $highest"
  }
}

# Check the port pins' layers
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $high_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {$high_pins ne {}} {
  lappend layer_faults "[llength $high_pins] port pins above $highest: [lrange $high_pins 0 4]"
}

# Check every signal wire, where the layout is routed
set decoder [odb::dbWireDecoder]
set wired 0
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  set top_level 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  if {$top_level > $high_level} {
    lappend high_wires [plain [$net getName]]
  }
}
if {$wired == 0} {
  note "the layout has no signal wires yet; layers judged from the settings and port pins"
} elseif {$high_wires ne {}} {
  lappend layer_faults "[llength $high_wires] of $wired routed nets use a layer above $highest, first: [lrange $high_wires 0 4]"
} else {
  pass layers "$wired routed nets stay on $highest or below"
}
if {$layer_faults ne {}} {
  fail layers "[llength $layer_faults] faults: $layer_faults"
} else {
  pass layers "port pins and settings within $lowest to $highest"
}

# Report the verdict
set sections [lsort -unique $failures]
if {$sections ne {}} {
  puts "FAIL check_floorplan $level: [join $sections {, }]"
  exit 1
}
if {$notes ne {}} {
  puts "PASS check_floorplan $level ([join $notes {; }])"
} else {
  puts "PASS check_floorplan $level"
}
exit 0
