# Stand-alone constraints check

set script_dir [file normalize [file dirname [info script]]]

# Stop with a FAIL line
proc alone_fail {message} {
  puts "FAIL sdc_alone: $message"
  exit 1
}

# Take the settings
foreach name {ALONE_SDC ALONE_LIBS ALONE_NETLISTS ALONE_SPEF ALONE_REFERENCE ALONE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    alone_fail "$name is not set"
  }
}
foreach path [concat $::env(ALONE_SDC) $::env(ALONE_LIBS) $::env(ALONE_NETLISTS) [list $::env(ALONE_SPEF) $::env(ALONE_REFERENCE)]] {
  if {![file readable $path]} {
    alone_fail "missing input $path"
  }
}
set sdc_files [lmap path $::env(ALONE_SDC) { file normalize $path }]
set spef [file normalize $::env(ALONE_SPEF)]
set reference_file [file normalize $::env(ALONE_REFERENCE)]
puts "sdc_alone: [join [lmap path $sdc_files { file tail $path }] {, }]"

# Refuse what ties the constraints to this machine or to a script.
# A path starts a word with a slash, and a variable, a procedure or a command
# substitution other than an object query needs the reading script's help.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_clocks all_inputs all_outputs current_design}
set faults {}
foreach path $sdc_files {
  set stream [open $path]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string match #* $text]} continue
    set where "[file tail $path]:$number"
    if {[regexp {(^|[\s\{\[\"])(/|~/|\.\./)[A-Za-z]} $text]} {
      lappend faults "$where names a path"
    }
    if {[regexp {^(source|read_sdc|set|proc|if|foreach|for|namespace|package|puts|exec|open|cd)\s} $text]} {
      lappend faults "$where runs '[lindex [split $text] 0]'"
    }
    if {[regexp {::env|signoff|at_mean_arrival|mean_clock_arrival|\[expr\s} $text]} {
      lappend faults "$where calls for a script"
    }
    foreach {-> command} [regexp -all -inline {\[(\w+)} [regsub -all {\{[^{}]*\}} $text {}]] {
      if {$command ni $queries} {
        lappend faults "$where substitutes \[$command\]"
      }
    }
    if {[regexp {\$[A-Za-z:_]} [regsub -all {\{[^{}]*\}} $text {}]]} {
      lappend faults "$where reads a variable"
    }
  }
  close $stream
}
if {[llength $faults]} {
  alone_fail "not alone, [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
}
puts "sdc_alone: no path, variable or script in the constraints"

# Load the block
foreach library $::env(ALONE_LIBS) {
  read_liberty $library
}
foreach netlist $::env(ALONE_NETLISTS) {
  read_verilog $netlist
}
link_design hhd_top
read_spef $spef

# Read the constraints alone, from an empty folder
file mkdir $::env(ALONE_WORK)
cd $::env(ALONE_WORK)
foreach path $sdc_files {
  if {[catch {read_sdc $path} message]} {
    alone_fail "[file tail $path] does not load: $message"
  }
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef
puts "sdc_alone: read the constraints in [pwd]"

# Compare the slacks with the project's constraints: the worst overall, of
# each path group and at each port
source [file join $script_dir sdc_slacks.tcl]
set stream [open $reference_file]
set reference [split [string trim [read $stream]] \n]
close $stream
if {![llength [lsearch -all $reference {worst *}]]} {
  alone_fail "cannot read $reference_file"
}
set measured [slack_table]
set worst_setup [lindex [lsearch -inline $measured {worst setup *}] end]
set worst_hold [lindex [lsearch -inline $measured {worst hold *}] end]
puts "sdc_alone: setup $worst_setup ps, hold $worst_hold ps, [llength $measured] slacks ([llength $reference] in the reference)"
if {[llength $measured] != [llength $reference]} {
  alone_fail "[llength $measured] slacks where the project's constraints give [llength $reference]"
}
set differences [slack_differences $reference $measured]
if {[llength $differences]} {
  alone_fail "[llength $differences] slacks differ from the project's constraints: [join [lrange $differences 0 4] {; }]"
}
puts "PASS sdc_alone: setup $worst_setup ps, hold $worst_hold ps, all [llength $measured] slacks as with the project's constraints"
exit 0
