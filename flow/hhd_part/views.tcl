# Partition views

# Read one corner's libraries, the SRAM's typical view among them.
# slow_aged is the slow corner under its end-of-life derates.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PART_CORNER)
set kit_corner [dict get {slow SS slow_aged SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(PART_VIEW_DB)
puts "views: $corner corner from $::env(PART_VIEW_DB)"

# Read the view constraints with the tree built
set ::clock_tree_built 1
source $::env(HHD_ROOT)/constraints/hhd_part.view.sdc
set_propagated_clock [all_clocks]

# Time on extracted wires once routed, else on estimates
source $platform/setRC.tcl
# The extraction is written and read back as SPEF, because the timer takes an
# extraction only that way and the views otherwise carry no wire delay.
if {[regexp {/(5_route|6_final)\.odb$} $::env(PART_VIEW_DB)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[info exists ::env(PART_VIEW_SPEF)]} {
    set view_spef $::env(PART_VIEW_SPEF)
  } else {
    set view_spef [file join [file dirname $::env(PART_VIEWS)] reports hhd_part_view_$corner.spef]
  }
  file mkdir [file dirname $view_spef]
  write_spef $view_spef
  read_spef $view_spef
} else {
  estimate_parasitics -placement
}

# Sum the late and early arrivals at the outputs and register clock pins
proc view_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set time [get_property $port arrival_max_$edge]
      if {[string is double -strict $time] && $time > 0} {
        dict set found port [get_full_name $port] $edge $time
      }
    }
  }
  set late 0.0
  set early 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  dict set found clock late $late
  dict set found clock early $early
  return $found
}

# Age the slow corner as the constraints do
# The view writer applies the derates to the port checks but not to the
# output arcs or the clock tree paths. Those are scaled after writing, each
# output by the ratio of its aged to its plain arrival in this session, and
# the clock tree paths by that of the registers' summed clock arrivals.
if {$corner eq "slow_aged"} {
  set plain_arrivals [view_arrivals]
  set ::env(SIGNOFF_ROLE) slow
  source $::env(HHD_ROOT)/constraints/derates.sdc
  set aged_arrivals [view_arrivals]
}

# Scale the values of the output arcs and clock tree paths in a written view
proc scale_aged_arcs {path plain aged} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set arc ""
  set factor ""
  set scaled 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> arc]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|\w+)\(\w*\) \{} $line -> table]} {
      set factor ""
      if {$arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set edge [string range $table 5 end]
        if {![dict exists $plain port $pin $edge] || ![dict exists $aged port $pin $edge]} {
          error "views: no arrival at $pin to age its $table arc"
        }
        set factor [expr {[dict get $aged port $pin $edge] / [dict get $plain port $pin $edge]}]
      } elseif {$arc in {max_clock_tree_path min_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set side [expr {$arc eq "max_clock_tree_path" ? "late" : "early"}]
        set factor [expr {[dict get $aged clock $side] / [dict get $plain clock $side]}]
      }
    } elseif {$factor ne "" && [regexp {^\s*(values\()?"[-0-9.,]+"} $line]} {
      regexp {^([^"]*)"([^"]+)"(.*)$} $line -> head numbers tail
      set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor}] }] ,]
      set line "$head\"$numbers\"$tail"
      incr scaled
      if {[string match *)* $tail]} {
        set factor ""
      }
    }
    lappend result $line
  }
  if {!$scaled} {
    error "views: no arc of $path was aged"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "views: aged $scaled rows of output arcs and clock tree paths"
}

# Write the Liberty view, the clock's source latency left to the top
set_clock_latency -source 0 [all_clocks]
set view_file $::env(PART_VIEWS)/hhd_part_$corner.lib
write_timing_model -library_name hhd_part_$corner -cell_name hhd_part $view_file
if {$corner eq "slow_aged"} {
  scale_aged_arcs $view_file $plain_arrivals $aged_arrivals
}
puts "views: wrote $view_file"

# Write the LEF once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/hhd_part.lef
  puts "views: wrote $::env(PART_VIEWS)/hhd_part.lef"
}
