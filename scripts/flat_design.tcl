# Flat block across the levels

# Stop with a FAIL line
# Whatever cannot be read fails the check that loads the design.
proc flat_fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

# Take the settings
if {![info exists flat_check]} {
  set flat_check flat_design
}
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail $flat_check "$name is not set"
  }
}
set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set flat_roles {SS slow FF fast TT typical}
if {$flat_mode ni {func shift}} {
  flat_fail $flat_check "unknown mode '$flat_mode'"
}
if {![dict exists $flat_roles $flat_corner]} {
  flat_fail $flat_check "unknown corner '$flat_corner'"
}

# Take the corner's own derates unless FLAT_ROLE names others, such as the
# typical ones for the slow corner without aging
set flat_role [dict get $flat_roles $flat_corner]
if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) ne ""} {
  set flat_role $::env(FLAT_ROLE)
}
set flat_partitions {u_part0 u_part1 u_part2 u_part3}
set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_reports [file normalize $::env(FLAT_REPORTS)]
file mkdir $flat_reports

# Check the inputs
set flat_inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)]]
foreach path $flat_inputs {
  if {![file readable $path]} {
    flat_fail $flat_check "missing input $path"
  }
}
puts "$flat_check: $flat_mode mode, $flat_corner corner, $flat_role derates"
puts "$flat_check: partition $::env(FLAT_PART_NETLIST)"
puts "$flat_check: top $::env(FLAT_TOP_NETLIST)"

# Read the libraries
foreach library $::env(FLAT_LIBS) {
  if {[catch {read_liberty $library} message]} {
    flat_fail $flat_check "cannot read $library: $message"
  }
}
puts "$flat_check: read [llength $::env(FLAT_LIBS)] libraries"

# Link both netlists
# The partition is read as a module, never as its Liberty view, so that every
# copy is timed through its own cells.
if {[catch {
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design hhd_top
} message]} {
  flat_fail $flat_check "cannot link hhd_top: $message"
}
foreach partition $flat_partitions {
  if {[llength [get_cells $partition]] != 1} {
    flat_fail $flat_check "the top has no instance $partition"
  }
}
puts "$flat_check: linked hhd_top with [llength $flat_partitions] copies of hhd_part"

# Read the parasitics of each level
proc flat_read_parasitics {} {
  global flat_check flat_partitions
  if {[catch {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $flat_partitions {
      read_spef -path $partition $::env(FLAT_PART_SPEF)
    }
  } message]} {
    flat_fail $flat_check "cannot read the parasitics: $message"
  }
}
flat_read_parasitics
puts "$flat_check: read the top's parasitics and the partition's for each copy"

# Read the mode's constraints at this corner
# The constraints count port delays from the mean clock arrival once the tree is
# built, and derates.sdc picks the corner's derates from SIGNOFF_ROLE.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $flat_mode
set ::env(SIGNOFF_CORNER) $flat_corner
set ::env(SIGNOFF_ROLE) $flat_role
set flat_sdc [file join $flat_root constraints hhd_top.$flat_mode.sdc]
set flat_here [pwd]
cd $flat_root
if {[catch {source $flat_sdc} message]} {
  cd $flat_here
  flat_fail $flat_check "cannot read [file tail $flat_sdc]: $message"
}
cd $flat_here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Show where the port delays count from
# Flat, the mean arrival covers the partitions' registers too, where the top's
# own sign-off counts only the top's registers.
foreach clock [all_clocks] {
  puts [format "%s: port delays on %s count from its mean register arrival, %.2f ps" \
    $flat_check [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# Read the parasitics again
# A load that the constraints set after the first read reaches the nets only
# with a fresh read.
flat_read_parasitics

# Count nets without parasitics
set annotation [file join $flat_reports annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set annotation_text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> flat_unannotated]} {
  flat_fail $flat_check "cannot read $annotation"
}
puts "$flat_check: $flat_unannotated drivers without parasitics (report_parasitic_annotation)"
set flat_design_loaded 1
