# Flow result gate

# Read the level, its layout and the pending list
foreach name {GATE_LEVEL GATE_DEF GATE_LEFS GATE_LIBS GATE_SDC GATE_STAGE GATE_PENDING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow-gate: FAIL, $name is not set"
    exit 1
  }
}
set level $::env(GATE_LEVEL)
set mode [expr {[info exists ::env(GATE_MODE)] ? $::env(GATE_MODE) : "flow"}]
set stage $::env(GATE_STAGE)
puts "flow-gate: $level after $stage, $mode mode, from $::env(GATE_DEF)"

set pending {}
if {[file exists $::env(GATE_PENDING)]} {
  set handle [open $::env(GATE_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $handle
}

set faults 0
set listed 0

# Count one finding, unless the pending list names it
proc finding {item text} {
  global level pending faults listed
  set key "flow-$level-$item"
  if {$key in $pending} {
    incr listed
    puts "flow-gate: listed   $key: $text"
  } else {
    incr faults
    puts "flow-gate: FAULT    $key: $text"
  }
}

# Load the layout
foreach lef $::env(GATE_LEFS) {
  if {![file exists $lef]} {
    puts "flow-gate: FAIL, missing LEF $lef"
    exit 1
  }
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  if {![file exists $lib]} {
    puts "flow-gate: FAIL, missing Liberty $lib"
    exit 1
  }
  read_liberty $lib
}
if {![file exists $::env(GATE_DEF)]} {
  puts "flow-gate: FAIL, missing DEF $::env(GATE_DEF)"
  exit 1
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the wires before the constraints, as sign-off does, because the
# port references are taken from the clock arrivals when the constraints load
# The timer takes an extraction only as SPEF: without the round trip every
# wire times at zero delay, which made the clock trees 126 ps faster.
if {$stage eq "route"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set gate_spef [file rootname $::env(GATE_DEF)].gate_$mode.spef
  write_spef $gate_spef
  read_spef $gate_spef
} else {
  estimate_parasitics -placement
}

# Read the constraints
# Behind a built tree the port delays count from the registers' mean clock
# arrival, which the constraints compute only when told that the tree exists.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
# Objects that match nothing are warned about on the log, which the caller reads.
if {[catch {read_sdc $::env(GATE_SDC)} message]} {
  puts "flow-gate: FAIL, the constraints do not load: $message"
  exit 1
}

# Check unconstrained endpoints
set setup_log [file rootname $::env(GATE_DEF)].gate_setup.log
log_begin $setup_log
check_setup -unconstrained_endpoints -verbose
log_end
set handle [open $setup_log]
set setup_text [read $handle]
close $handle
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count]} {
  finding unconstrained "$count unconstrained endpoints (see $setup_log)"
}

# Check the macros and the placement
set macro_count 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      finding macro-outside "[$inst getName] lies outside the die"
    }
    if {![$inst isFixed]} {
      finding macro-unfixed "[$inst getName] is not fixed"
    }
  }
  if {![$inst isPlaced]} {
    finding unplaced "[$inst getName] is not placed"
  }
}
puts "flow-gate: $macro_count macros"
if {[catch {check_placement} message]} {
  finding placement "check_placement: $message"
}

# Check every supply pin has a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
}
if {$open_supply > 0} {
  finding supply "$open_supply supply pins have no net"
}

# Check routing once the level is routed
if {$stage eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    finding unrouted "$unrouted signal nets have no wire"
  }
  if {[info exists ::env(GATE_DRC)]} {
    if {![file exists $::env(GATE_DRC)]} {
      puts "flow-gate: FAIL, missing router report $::env(GATE_DRC)"
      exit 1
    }
    set handle [open $::env(GATE_DRC)]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$drc_count > 0} {
      finding router-drc "$drc_count router DRC violations"
    }
  }
}

# Time setup and hold at the slow corner
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "flow-gate: setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
if {$setup_slack < 0} {
  finding $mode-setup [format "worst setup slack %.1f ps" $setup_slack]
}
if {$stage ne "place" && $hold_slack < 0} {
  finding $mode-hold [format "worst hold slack %.1f ps" $hold_slack]
}

# Verdict
puts "flow-gate: $faults faults, $listed listed in the pending list"
if {$faults > 0} {
  puts "flow-gate: FAIL"
  exit 1
}
puts "flow-gate: PASS"
exit 0
