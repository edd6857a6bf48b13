# Transition and load limits of a routed level, at one corner in one mode
#
# Loads the routed DEF with one corner's Liberty, extracts the wires, reads the
# mode's constraints and reports every pin over a transition limit (Liberty's,
# the SDC's data limit or the SDC's clock-path limit) and every net over a
# capacitance limit. Any such pin, a missing input, constraints that do not
# load or a report that can't be read ends in FAIL.
#
# The timer keeps set_max_transition -clock_path but its limit report leaves it
# out (a 10 ps clock-path limit on the partition reported nothing), so this
# script records the clock-path limits as the constraints set them and
# compares every pin of the clock network with them itself.

foreach name {TR_LEVEL TR_CORNER TR_MODE TR_DEF TR_LEFS TR_LIBS TR_SDC TR_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "transitions: FAIL, $name is not set"
    exit 1
  }
}
set level $::env(TR_LEVEL)
set corner $::env(TR_CORNER)
set mode $::env(TR_MODE)
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  puts "transitions: FAIL, unknown corner $corner"
  exit 1
}
# The constraints' derates follow the corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set tag "$level $mode/$corner"
puts "transitions: $tag from $::env(TR_DEF)"

foreach lef $::env(TR_LEFS) {
  if {![file exists $lef]} {
    puts "transitions: FAIL, missing LEF $lef"
    exit 1
  }
  read_lef $lef
}
foreach lib $::env(TR_LIBS) {
  if {![file exists $lib]} {
    puts "transitions: FAIL, missing Liberty $lib"
    exit 1
  }
  read_liberty $lib
}
if {![file exists $::env(TR_DEF)]} {
  puts "transitions: FAIL, missing DEF $::env(TR_DEF)"
  exit 1
}
read_def $::env(TR_DEF)

# Extract before the constraints load, since the port budgets are taken from
# the clock arrivals; the timer takes an extraction only as SPEF
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TR_SPEF)
read_spef $::env(TR_SPEF)

# Record each clock-path transition limit that the constraints set, by clock
set ::clock_path_limits [dict create]
rename ::set_max_transition ::transitions_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    if {"-rise" in $args || "-fall" in $args || "-data_path" in $args || [llength $args] != 3} {
      error "transitions: a clock-path limit in a form this check does not read: $args"
    }
    lassign $args option value clocks
    foreach clock $clocks {
      set name [get_property $clock name]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  uplevel 1 [list ::transitions_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(TR_SDC)} message]} {
  puts "transitions: FAIL, the constraints do not load: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Report every violator, then read the report back
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
puts $text

set slew_over 0
set cap_over 0
set reported [dict create]
set clock_over 0
set section ""
foreach line [split $text "\n"] {
  set trimmed [string trim $line]
  if {$trimmed eq ""} {
    continue
  }
  if {[regexp {^max slew} $trimmed]} {
    set section slew
    continue
  }
  if {[regexp {^max capacitance} $trimmed]} {
    set section cap
    continue
  }
  if {[regexp {^Pin\s+Limit} $trimmed] || [regexp {^-+$} $trimmed]} {
    continue
  }
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $trimmed -> pin limit value slack]} {
    if {$section eq "slew"} {
      incr slew_over
      set object [get_pins -quiet $pin]
      set on_clock [expr {[llength $object] == 1 && [sta::is_clock $object]}]
      if {$on_clock} {
        incr clock_over
      }
      dict set reported $pin 1
      puts [format "transitions: OVER %s %s: slew %s ps, limit %s ps%s" $tag $pin $value $limit [expr {$on_clock ? " (clock path)" : ""}]]
    } elseif {$section eq "cap"} {
      incr cap_over
      puts [format "transitions: OVER %s %s: load %s fF, limit %s fF" $tag $pin $value $limit]
    } else {
      puts "transitions: FAIL, a violator outside any section: $trimmed"
      exit 1
    }
    continue
  }
  puts "transitions: FAIL, unread report line: $trimmed"
  exit 1
}

# The report and the timer's own counts must agree
set counted [sta::max_slew_violation_count]
if {$counted != $slew_over} {
  puts "transitions: FAIL, the report lists $slew_over slew violators and the timer counts $counted"
  exit 1
}
set counted [sta::max_capacitance_violation_count]
if {$counted != $cap_over} {
  puts "transitions: FAIL, the report lists $cap_over capacitance violators and the timer counts $counted"
  exit 1
}

# Compare every pin of the clock network, the clock ports included, with the
# tightest clock-path limit of the clocks that reach it
puts "transitions: clock-path limits [dict get $::clock_path_limits]"
set clock_pins 0
set clock_worst 0.0
set clock_worst_pin ""
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if {[dict exists $::clock_path_limits $name]} {
      set value [dict get $::clock_path_limits $name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  incr clock_pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_worst_pin [get_full_name $pin]
  }
  if {$slew > $limit && ![dict exists $reported [get_full_name $pin]]} {
    incr slew_over
    incr clock_over
    puts [format "transitions: OVER %s %s: slew %.4f ps, clock-path limit %s ps" $tag [get_full_name $pin] $slew $limit]
  }
}
if {[dict size $::clock_path_limits] > 0 && $clock_pins == 0} {
  puts "transitions: FAIL, the constraints set a clock-path limit and no clock pin was found"
  exit 1
}
puts [format "transitions: %s: %d clock-network pins under a clock-path limit, worst slew %.4f ps at %s" \
  $tag $clock_pins $clock_worst $clock_worst_pin]

puts "transitions: $tag: $slew_over pins over a transition limit ($clock_over on clock paths), $cap_over over a capacitance limit"
if {$slew_over > 0 || $cap_over > 0} {
  puts "transitions: FAIL"
  exit 1
}
puts "transitions: PASS"
exit 0
