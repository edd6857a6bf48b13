# Standard-cell area of a layout by kind of cell and by the step that added it
#
# Reads CELL_AREA_DEF with the LEFs in CELL_AREA_LEFS and prints, in um2:
# - the cells by kind (scan flops, clock gates, buffers, inverters, other
#   logic, taps, ties), macros, and the decap and filler cells apart;
# - the buffers and inverters by the step that named them: slew and load
#   repair (load_slew), timing repair (rebuffer, split, remap), hold repair
#   (hold), the clock tree (clkbuf, the trunk), the project's hooks and port
#   buffers, and synthesis (names such as _1234_);
# - the scan flops of the register groups in CELL_AREA_GROUPS, by name
#   pattern, with their count.
# Stops with an error when the layout holds no standard cell.

foreach lef $::env(CELL_AREA_LEFS) {
  read_lef $lef
}
read_def $::env(CELL_AREA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
if {[info exists ::env(CELL_AREA_GROUPS)]} {
  set groups $::env(CELL_AREA_GROUPS)
}

proc add {name area} {
  global sums counts
  if {![info exists sums($name)]} {
    set sums($name) 0.0
    set counts($name) 0
  }
  set sums($name) [expr {$sums($name) + $area}]
  incr counts($name)
}

# Step that added a repeater, from its instance name
proc repeater_step {name} {
  foreach {pattern step} {
    {^load_slew}                    {slew and load repair}
    {^(rebuffer|split|remap)}       {timing repair}
    {^hold}                         {hold repair}
    {^(clkbuf|clock_|cts)}          {clock tree}
    {^(input|output)[0-9]+$}        {port buffers}
    {^_[0-9]+_$}                    {synthesis}
  } {
    if {[regexp $pattern $name]} {
      return $step
    }
  }
  return {other (hooks and named cells)}
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    add {kind: macros} $area
    continue
  }
  if {[regexp {^(DECAP|FILLER)} $master_name]} {
    add {kind: decap and filler (not counted)} $area
    continue
  }
  incr cells
  add {kind: all standard cells} $area
  if {[regexp {^SDF} $master_name]} {
    add {kind: scan flops} $area
    foreach {group pattern} $groups {
      if {[string match $pattern $name]} {
        add "group: $group" $area
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    add {kind: other storage} $area
  } elseif {[regexp {^ICG} $master_name]} {
    add {kind: clock gates} $area
  } elseif {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
    add {kind: buffers} $area
    add "buffers: [repeater_step $name]" $area
  } elseif {[regexp {^(INV|CKINV)} $master_name]} {
    add {kind: inverters} $area
    add "inverters: [repeater_step $name]" $area
  } elseif {[regexp {^TAPCELL} $master_name]} {
    add {kind: taps} $area
  } elseif {[regexp {^TIE} $master_name]} {
    add {kind: ties} $area
  } else {
    add {kind: other logic} $area
  }
}
if {$cells == 0} {
  error "cell_area: $::env(CELL_AREA_DEF) holds no standard cell"
}

puts "cell_area: $::env(CELL_AREA_DEF)"
foreach name [lsort [array names sums]] {
  puts [format "cell_area: %-48s %8d cells %10.1f um2" $name $counts($name) $sums($name)]
}
foreach {group pattern} $groups {
  if {![info exists sums(group:\ $group)]} {
    error "cell_area: no scan flop matches $pattern ($group)"
  }
}
