# Stand-alone constraints of the block

# Stop with a FAIL line
proc flatten_fail {message} {
  puts "FAIL sdc_flatten: $message"
  exit 1
}

# Take the settings
foreach name {SDC_MODE SDC_LIBS SDC_NETLISTS SDC_SPEF SDC_OUT SDC_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flatten_fail "$name is not set"
  }
}
set mode $::env(SDC_MODE)
set out_dir [file normalize $::env(SDC_OUT)]
set root [file normalize $::env(SDC_ROOT)]
set project_sdc [file join $root constraints hhd_top.$mode.sdc]
foreach path [concat $::env(SDC_LIBS) $::env(SDC_NETLISTS) [list $::env(SDC_SPEF) $project_sdc]] {
  if {![file readable $path]} {
    flatten_fail "missing input $path"
  }
}
file mkdir $out_dir

# Load the block
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design hhd_top
read_spef $::env(SDC_SPEF)
puts "sdc_flatten: hhd_top linked, $mode mode at SS"

# Name an object in SDC
proc sdc_object {value} {
  if {$value eq [current_design]} {
    return {[current_design]}
  }
  set kinds {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}
  set names {}
  set command ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] || ![dict exists $kinds $kind]} {
      return ""
    }
    set next [dict get $kinds $kind]
    if {$command ne "" && $command ne $next} {
      return ""
    }
    set command $next
    lappend names [get_full_name $item]
  }
  if {![llength $names]} {
    return ""
  }
  set names [lsort -dictionary $names]
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  if {[regexp {[\s{}\\]} [join $names ""]]} {
    return "\[$command [list $names]\]"
  }
  return "\[$command {[join $names]}\]"
}

# Write out one argument
proc sdc_word {value} {
  set object [sdc_object $value]
  if {$object ne ""} {
    return $object
  }
  if {[regexp {_p_[A-Z]\w*} $value]} {
    flatten_fail "cannot name the object in '$value'"
  }
  if {[string is double -strict $value]} {
    return [format %.6g $value]
  }
  if {[regexp {^-?[A-Za-z_][-\w]*$} $value]} {
    return $value
  }
  return [list $value]
}

# Return the comment lines of a constraint file's paragraph: its head, and
# the block just above the line
set file_lines {}
proc paragraph_comments {file line} {
  global file_lines
  if {![dict exists $file_lines $file]} {
    set stream [open $file]
    dict set file_lines $file [split [read $stream] \n]
    close $stream
  }
  set lines [dict get $file_lines $file]
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
    incr start -1
  }
  set found {}
  for {set index $start} {$index < $line - 1 && [string match #* [string trim [lindex $lines $index]]]} {incr index} {
    lappend found [list $file $index]
  }
  set above {}
  for {set index [expr {$line - 2}]} {$index > $start && [string match #* [string trim [lindex $lines $index]]]} {incr index -1} {
    set above [linsert $above 0 [list $file $index]]
  }
  foreach item $above {
    if {$item ni $found} {
      lappend found $item
    }
  }
  return $found
}

# Record the SDC commands as the constraints call them
# Each call keeps its place in the constraint files, so that its comments go
# with it. Derates are recorded apart, one list a corner, from a read of their
# own file for each corner.
set recorded {}
set recording main
set wrapped {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_max_transition set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_capacitance set_max_fanout set_clock_gating_check}
proc record_call {command args} {
  global recorded recording root
  set frame [info frame -1]
  if {$recording eq "none" || [dict get $frame type] ne "source" || ![string match $root/constraints/* [dict get $frame file]]} {
    return [uplevel 1 [list ::handoff_real_$command {*}$args]]
  }
  set site [list [dict get $frame file] [dict get $frame line]]
  set words [lmap word $args { sdc_word $word }]
  set note ""
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0 && $command in {set_input_delay set_output_delay}} {
    set pin [lindex $args $at+1]
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set note [format "# Counts from %s at %s, the register nearest the clock's mean arrival\n# (late arrival %.1f ps at SS with the end-of-life derates, when written)" \
      $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  if {!($recording eq "main" && [file tail [lindex $site 0]] eq "derates.sdc")} {
    dict lappend recorded $recording [list $site $note "$command [join $words]"]
  }
  uplevel 1 [list ::handoff_real_$command {*}$args]
}
foreach command $wrapped {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff_real_$command
  interp alias {} ::$command {} record_call $command
}

# Read the project's constraints with the tree built, at SS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set here [pwd]
cd $root
if {[catch {source $project_sdc} message]} {
  cd $here
  flatten_fail "cannot read [file tail $project_sdc]: $message"
}

# Record the derates of each corner, the slow one last, as the session ends on it
foreach role {typical fast slow} {
  set recording $role
  set ::env(SIGNOFF_ROLE) $role
  source [file join $root constraints derates.sdc]
}
cd $here
set recording none
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(SDC_SPEF)

# Write the reference slacks: worst overall, of each path group and at each port
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
  flatten_fail "no timed path"
}
source [file join [file dirname [info script]] sdc_slacks.tcl]
set table [slack_table]
set stream [open [file join $out_dir hhd_top.$mode.reference] w]
puts $stream [join $table \n]
close $stream
puts [format "sdc_flatten: project constraints, %s mode at SS: setup %.2f ps, hold %.2f ps, %d slacks in the reference" \
  $mode $setup_slack $hold_slack [llength $table]]

# Write the calls with the comments of their paragraphs
proc write_calls {path title calls} {
  set stream [open $path w]
  puts $stream "# $title"
  puts $stream "#"
  puts $stream "# Written by scripts/sdc_flatten.tcl from the constraints of the wukari-hhd"
  puts $stream "# repository, on its routed block. Times in ps, capacitances in fF."
  set shown {}
  set last_note ""
  foreach call $calls {
    lassign $call site note text
    lassign $site file line
    set comments {}
    foreach item [paragraph_comments $file $line] {
      if {$item ni $shown} {
        lappend shown $item
        lassign $item comment_file index
        lappend comments [string trim [lindex [dict get $::file_lines $comment_file] $index]]
      }
    }
    if {[llength $comments]} {
      puts $stream ""
      puts $stream [join $comments \n]
    }
    if {$note ne "" && $note ne $last_note} {
      puts $stream $note
    }
    set last_note $note
    puts $stream $text
  }
  close $stream
}

# Write the mode's constraints and the derates of each corner
set mode_file [file join $out_dir hhd_top.$mode.sdc]
write_calls $mode_file "hhd_top, $mode mode" [dict get $recorded main]
set stream [open $mode_file a]
puts $stream ""
puts $stream "# Propagated clocks"
puts $stream "# The port delays count from registers on the built clock tree."
puts $stream "set_propagated_clock \[all_clocks\]"
puts $stream ""
puts $stream "# Corner derates"
puts $stream "# Read one of hhd_top.derate_slow.sdc (SS, end of life), hhd_top.derate_typical.sdc"
puts $stream "# (SS unaged and TT) or hhd_top.derate_fast.sdc (FF) after this file."
close $stream
puts "sdc_flatten: wrote $mode_file"
foreach role {slow typical fast} {
  set derate_file [file join $out_dir hhd_top.derate_$role.sdc]
  write_calls $derate_file "hhd_top derates, $role corner" [dict get $recorded $role]
  set stream [open $derate_file a]
  puts $stream ""
  puts $stream "# Analysis"
  puts $stream "set_operating_conditions -analysis_type on_chip_variation"
  close $stream
  puts "sdc_flatten: wrote $derate_file"
}
puts "PASS sdc_flatten: $mode mode"
exit 0
