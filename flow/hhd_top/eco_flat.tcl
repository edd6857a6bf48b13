# Routed ECO: port and boundary paths under flat timing
#
# The top's own timing models each partition by its timing view and counts
# the port budgets from a register of the top's own tree, which shares most
# of its clock path with the top's port registers. Flat timing across the
# levels counts them from a register inside a partition, on a clock branch of
# its own, so on the same port path it reads up to about 100 ps less setup or
# hold slack at SS. The earlier steps repair the top's own timing. This last
# step measures every port and partition pin in both views and both modes, at
# SS and FF, and then edits the routed top so that both views meet:
#   - a port under the setup aim loses hold buffers from its chain, nearest
#     the port first, while hold at SS and FF keeps its margin in both views,
#     and so does the worst path to an end under the setup aim;
#   - an end in the top, a register's data pin or a partition's input pin,
#     under the hold margin gets delay buffers ahead of it where setup at SS
#     has room for them, or else where its shortest path leaves its longest,
#     or a hold buffer there goes from SLVT to LVT;
#   - a port still under the setup aim, with hold to spare, loses repeaters
#     from its chain where the wire between the ones that stay is short;
#   - the top's LVT cells on paths still under the setup aim go to SLVT
#     where the paths through them keep the hold margin.
# Each measure session (HHD_ECO_STEP measure) writes one file; the edit
# session (HHD_ECO_STEP edit) reads all of them.

set step $::env(HHD_ECO_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set measure_base [file join $::env(HHD_ECO_REPORTS) eco_flat]
set views {flat top}
set sessions {func_SS func_FF shift_SS shift_FF}

# The buffer that drives a net and feeds nothing else
proc buffer_driving {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [get_cells -of_objects $drivers]
  if {![string match BUFx* [get_property $inst ref_name]]} {
    return ""
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] + [llength $ports] != 1} {
    return ""
  }
  return $inst
}

# The buffer that a net alone feeds
proc buffer_fed_by {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]] > 1} {
    return ""
  }
  set inst [get_cells -of_objects $loads]
  if {![string match BUFx* [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

# A buffer's delay on each side: the smaller of rise and fall at the late
# arrival (what setup gains at least) and the larger at the early arrival
# (what hold loses at most)
proc buffer_delays {inst} {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set late {}
  set early {}
  foreach edge {rise fall} {
    lappend late [expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}]
    lappend early [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
  }
  list [format %.2f [tcl::mathfunc::min {*}$late]] [format %.2f [tcl::mathfunc::max {*}$early]]
}

# The pin names of a timing path, start first; empty for a path of many
# points, which this timer returns as a collection that it does not take apart
proc path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    if {[catch {get_full_name [get_property $point pin]} name]} {
      return {}
    }
    lappend pins $name
  }
  return $pins
}

# Worst slack of the paths through some pins or ports, or a large number
proc worst_slack_of {side selection} {
  set paths [find_timing_paths -path_delay $side {*}$selection]
  if {![llength $paths]} {
    return 1e6
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

if {$step eq "measure"} {
  set view $::env(HHD_ECO_VIEW)
  set session $::env(HHD_ECO_SESSION)
  lassign [split $session _] mode corner
  if {$view eq "flat"} {
    # Both levels' last netlists and extractions, as the flat check loads them
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_REPORTS) $measure_base.${view}_$session.d
    source $::env(HHD_ROOT)/scripts/flat_design.tcl
  } else {
    # The top alone with the partition's view, as sign-off times it
    set role [dict get {SS slow FF fast} $corner]
    foreach flavour {LVT SLVT} {
      foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
      }
    }
    read_liberty $::env(HHD_ECO_VIEWS)/hhd_part_$role.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(HHD_ECO_DB)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_ROLE) $role
    source $::env(HHD_ROOT)/constraints/hhd_top.$mode.sdc
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $measure_base.${view}_$session.spef
    write_spef $spef
    read_spef $spef
  }
  set stream [open $measure_base.${view}_$session w]
  set setup_limit $::env(HHD_ECO_FLAT_SETUP_AIM_PS)

  # Ports: slack on each side and the hold buffers of the chain at the port
  set inputs [get_ports -quiet -filter "direction == input" $::env(HHD_ECO_INPUT_PORTS)]
  if {![llength $inputs]} {
    error "eco_flat: no input port matches '$::env(HHD_ECO_INPUT_PORTS)'"
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    set chain {}
    set net [get_nets -of_objects $port]
    while {[set inst [buffer_driving $net]] ne ""} {
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
      if {[string match hold* [get_name $inst]]} {
        lappend chain [get_name $inst] [buffer_delays $inst]
      }
    }
    puts $stream [list port $name [worst_slack_of max [list -to $port]] [worst_slack_of min [list -to $port]] $chain]
  }
  foreach port $inputs {
    set name [get_name $port]
    set chain {}
    set net [get_nets -of_objects $port]
    while {[set inst [buffer_fed_by $net]] ne ""} {
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      if {[string match hold* [get_name $inst]]} {
        lappend chain [get_name $inst] [buffer_delays $inst]
      }
    }
    puts $stream [list port $name [worst_slack_of max [list -from $port]] [worst_slack_of min [list -from $port]] $chain]
  }

  # Ends in the top: its registers' data pins and the partitions' input pins
  set ends {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match u_part*/* $name]} {
      lappend ends $pin
    }
  }
  foreach pin [get_pins -filter "direction == input" u_part*/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set listed 0
  foreach pin $ends {
    if {[catch {list [get_property $pin slack_max] [get_property $pin slack_min]} slacks]} continue
    lassign $slacks setup hold
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup < $::env(HHD_ECO_FLAT_LIST_PS) || $hold < $::env(HHD_ECO_FLAT_LIST_PS)} {
      puts $stream [list end [get_full_name $pin] [format %.2f $setup] [format %.2f $hold]]
      incr listed
    }
  }

  # The top's hold buffers: slack through each and its delays
  foreach cell [get_cells hold*] {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[catch {list [get_property $out slack_max] [get_property $out slack_min]} slacks]} continue
    lassign $slacks setup hold
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    # A buffer on no timed path has no arrival to measure
    if {[catch {buffer_delays $cell} delays]} continue
    puts $stream [list hold [get_full_name $cell] [format %.2f $setup] [format %.2f $hold] {*}$delays]
  }

  # The hold buffers on the worst path to each end under the setup aim, the
  # end's nearest first
  # A path of many points comes back as a collection, which this timer does
  # not take apart, so its end keeps the other repairs alone.
  set paths 0
  foreach pin $ends {
    if {[catch {list [get_property $pin slack_max] [get_property $pin slack_min]} slacks]} continue
    lassign $slacks setup hold
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    set short_setup [expr {$setup < $setup_limit}]
    if {!$short_setup && $hold >= $::env(HHD_ECO_FLAT_FORK_HOLD_PS)} continue
    # A partition's pin is a module's pin in the flat view, so paths go through it
    set found [find_timing_paths -path_delay max -to $pin]
    if {![llength $found]} {
      set found [find_timing_paths -path_delay max -through $pin]
    }
    if {![llength $found]} continue
    set max_pins [path_pins [lindex $found 0]]
    set buffers {}
    foreach name [lreverse $max_pins] {
      set cell [file dirname $name]
      if {[string match hold* $cell] && [lsearch -exact $buffers $cell] < 0} {
        lappend buffers $cell
      }
    }

    # Where the shortest path to the end leaves the longest: the first cell
    # input on it that the longest does not pass
    set found [find_timing_paths -path_delay min -to $pin]
    if {![llength $found]} {
      set found [find_timing_paths -path_delay min -through $pin]
    }
    set fork ""
    if {[llength $found] && [llength $max_pins]} {
      foreach name [path_pins [lindex $found 0]] {
        set load [get_pins -quiet $name]
        if {![llength $load] || [get_property $load direction] ne "input" || [string match u_part*/*/* $name]} continue
        if {[lsearch -exact $max_pins $name] < 0} {
          set fork $load
          break
        }
      }
    }
    if {$fork ne "" && [get_full_name $fork] ne [get_full_name $pin]} {
      puts $stream [list fork [get_full_name $pin] [get_full_name $fork] \
        [format %.2f [get_property $fork slack_max]] [format %.2f [get_property $fork slack_min]]]
    }
    if {!$short_setup} continue

    # The end that limits the hold of each buffer on the path, and its setup
    # through the buffer
    foreach cell $buffers {
      set out [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      set worst [find_timing_paths -path_delay min -through $out]
      if {![llength $worst]} continue
      set limit [get_property [lindex $worst 0] endpoint]
      set limit_hold [get_property [lindex $worst 0] slack]
      if {[string match u_part*/*/* [get_full_name $limit]]} continue
      set through [worst_slack_of max [list -through $out -to $limit]]
      puts $stream [list limit $cell [get_full_name $limit] [format %.2f $limit_hold] \
        [format %.2f [get_property $limit slack_max]] $through]
    }
    puts $stream [list path [get_full_name $pin] [format %.2f $setup] $buffers]
    incr paths
  }

  # The top's own cells on paths under the setup aim or near the hold margin,
  # by the slack at their output
  set cells 0
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string match u_part* $name]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[catch {list [get_property $pin slack_max] [get_property $pin slack_min]} slacks]} continue
      lassign $slacks setup hold
      if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
      if {$setup < $setup_limit || $hold < $::env(HHD_ECO_FLAT_CELL_HOLD_PS)} {
        puts $stream [list cell $name [format %.2f $setup] [format %.2f $hold]]
        incr cells
      }
    }
  }
  close $stream
  puts [format "eco_flat: %s %s: setup %.2f ps, hold %.2f ps; %d ends, %d paths and %d cells listed in %s" \
    $view $session [sta::worst_slack -max] [sta::worst_slack -min] $listed $paths $cells $measure_base.${view}_$session]
  exit 0
}

if {$step ne "edit"} {
  error "eco_flat: unknown step '$step'"
}

# Read every measurement
# Setup is judged at SS, hold at SS and FF, each by the worst of both views
# and both modes.
set setup_aim $::env(HHD_ECO_FLAT_SETUP_AIM_PS)
set hold_aim $::env(HHD_ECO_FLAT_HOLD_AIM_PS)
set ports {}
set ends {}
set cells {}
set holds {}
set end_paths {}
set forks {}
set limits {}
proc keep_worst {dict_name key field value} {
  upvar $dict_name data
  if {![dict exists $data $key $field] || $value < [dict get $data $key $field]} {
    dict set data $key $field $value
  }
}
foreach view $views {
  foreach session $sessions {
    set file $measure_base.${view}_$session
    if {![file readable $file]} {
      error "eco_flat: no measurement $file"
    }
    set corner [lindex [split $session _] 1]
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      switch [lindex $line 0] {
        port {
          lassign $line kind name setup hold chain
          if {$corner eq "SS"} {
            keep_worst ports $name setup $setup
          }
          keep_worst ports $name hold_$corner $hold
          # Chain delays from the flat view's functional sessions
          if {$view eq "flat" && [string match func_* $session]} {
            dict set ports $name chain_$corner $chain
          }
        }
        end {
          lassign $line kind name setup hold
          if {$corner eq "SS"} {
            keep_worst ends $name setup $setup
          }
          keep_worst ends $name hold_$corner $hold
        }
        hold {
          lassign $line kind name setup hold late early
          keep_worst holds $name hold_$corner $hold
          if {$view eq "flat" && [string match func_* $session]} {
            dict set holds $name early_$corner $early
            if {$corner eq "SS"} {
              dict set holds $name late $late
            }
          }
        }
        path {
          lassign $line kind name setup buffers
          if {![dict exists $end_paths $name] || [llength $buffers] > [llength [dict get $end_paths $name]]} {
            dict set end_paths $name $buffers
          }
        }
        fork {
          # Setup at the fork counts at SS alone
          if {$corner ne "SS"} continue
          lassign $line kind name pin setup hold
          if {![dict exists $forks $name] || $setup < [dict get $forks $name setup]} {
            dict set forks $name [dict create pin $pin setup $setup hold $hold]
          }
        }
        limit {
          lassign $line kind name end hold setup through
          if {![dict exists $limits $name] || $hold < [dict get $limits $name hold]} {
            dict set limits $name [dict create end $end hold $hold setup $setup through $through]
          }
        }
        cell {
          lassign $line kind name setup hold
          if {$corner eq "SS"} {
            keep_worst cells $name setup $setup
          }
          keep_worst cells $name hold $hold
        }
      }
    }
    close $stream
  }
}

# Take hold buffers off ports under the setup aim
set log [open $measure_base.edit w]
set removed {}
set thin_ports {}
dict for {name data} $ports {
  if {![dict exists $data setup] || [dict get $data setup] >= $setup_aim} continue
  if {![dict exists $data chain_SS] || ![dict exists $data chain_FF]} continue
  set setup [dict get $data setup]
  set hold_SS [expr {[dict exists $data hold_SS] ? [dict get $data hold_SS] : 1e6}]
  set hold_FF [expr {[dict exists $data hold_FF] ? [dict get $data hold_FF] : 1e6}]
  set fast [dict get $data chain_FF]
  set gained 0.0
  set lost_SS 0.0
  set lost_FF 0.0
  set taken {}
  foreach {inst delays} [dict get $data chain_SS] {
    if {$setup + $gained >= $setup_aim || ![dict exists $fast $inst]} break
    lassign $delays late_SS early_SS
    set early_FF [lindex [dict get $fast $inst] 1]
    if {$hold_SS - $lost_SS - $early_SS < $hold_aim || $hold_FF - $lost_FF - $early_FF < $hold_aim} break
    lappend taken $inst
    set gained [expr {$gained + $late_SS}]
    set lost_SS [expr {$lost_SS + $early_SS}]
    set lost_FF [expr {$lost_FF + $early_FF}]
  }
  puts $log [format "port %-16s setup %7.2f, hold %7.2f SS %7.2f FF: %d hold buffers out, setup +%.2f" \
    $name $setup $hold_SS $hold_FF [llength $taken] $gained]
  lappend removed {*}$taken
  if {$setup + $gained < $setup_aim && min($hold_SS, $hold_FF) >= $hold_aim + $::env(HHD_ECO_FLAT_THIN_HOLD_PS)} {
    lappend thin_ports $name
  }
}

set pad_cell $::env(HHD_ECO_FLAT_PAD_CELL)
set pad_SS $::env(HHD_ECO_FLAT_PAD_SS_PS)
set pad_FF $::env(HHD_ECO_FLAT_PAD_FF_PS)
set pad_cost $::env(HHD_ECO_FLAT_PAD_COST_PS)
set pads {}
set slows {}

# Add pads to a pin, keeping the larger count asked for
proc want_pads {name count} {
  upvar pads pads
  if {![dict exists $pads $name] || [dict get $pads $name] < $count} {
    dict set pads $name $count
  }
}

# Take hold buffers off the worst path to each end under the setup aim,
# the end's nearest first, while the paths through each keep the hold margin
# at SS and FF, less what the buffers already taken from this path give up
set ordered [lsort -real -index 1 [lmap name [dict keys $end_paths] {
  list $name [expr {[dict exists $ends $name setup] ? [dict get $ends $name setup] : 1e6}]
}]]
foreach item $ordered {
  lassign $item name setup
  if {$setup >= $setup_aim} continue
  set gained 0.0
  set lost_SS 0.0
  set lost_FF 0.0
  set taken {}
  foreach inst [dict get $end_paths $name] {
    if {$setup + $gained >= $setup_aim} break
    if {![dict exists $holds $inst late] || ![dict exists $holds $inst early_FF]} continue
    set late [dict get $holds $inst late]
    set early_SS [dict get $holds $inst early_SS]
    set early_FF [dict get $holds $inst early_FF]
    if {[lsearch -exact $removed $inst] >= 0} {
      set gained [expr {$gained + $late}]
      set lost_SS [expr {$lost_SS + $early_SS}]
      set lost_FF [expr {$lost_FF + $early_FF}]
      continue
    }
    set hold_SS [dict get $holds $inst hold_SS]
    set hold_FF [dict get $holds $inst hold_FF]
    if {$hold_FF - $lost_FF - $early_FF < $hold_aim} continue
    if {$hold_SS - $lost_SS - $early_SS < $hold_aim} {
      # Another end limits the buffer's hold at SS: pad that end, if its setup
      # has room, and take the buffer out. Where the end itself limits it
      # through a shorter path, pad that path where it leaves this one, and
      # leave the buffer to the next pass.
      if {![dict exists $limits $inst]} continue
      set limit [dict get $limits $inst]
      set other [dict get $limit end]
      if {$other eq $name} {
        if {[dict exists $forks $name]} {
          set fork [dict get $forks $name]
          if {[dict get $fork setup] - $pad_cost >= $setup_aim} {
            want_pads [dict get $fork pin] 1
            puts $log [format "fork %-48s pad at %s (setup %.2f there)" $name [dict get $fork pin] [dict get $fork setup]]
          }
        }
        break
      }
      set need [expr {$hold_aim - ($hold_SS - $lost_SS - $early_SS)}]
      set count [expr {int(ceil($need / $pad_SS))}]
      set other_setup [dict get $limit setup]
      if {abs([dict get $limit through] - $other_setup) < 0.5} {
        set other_setup [expr {$other_setup + $late}]
      }
      if {$other_setup - $count * $pad_cost < $setup_aim} break
      want_pads $other $count
      puts $log [format "end  %-48s %d pads so that %s can go" $other $count $inst]
    }
    lappend taken $inst
    lappend removed $inst
    set gained [expr {$gained + $late}]
    set lost_SS [expr {$lost_SS + $early_SS}]
    set lost_FF [expr {$lost_FF + $early_FF}]
  }
  puts $log [format "path %-48s setup %7.2f: %d of %d hold buffers out, setup +%.2f" \
    $name $setup [llength $taken] [llength [dict get $end_paths $name]] $gained]
}

# Pad the ends under the hold margin where setup allows
dict for {name data} $ends {
  set hold_SS [expr {[dict exists $data hold_SS] ? [dict get $data hold_SS] : 1e6}]
  set hold_FF [expr {[dict exists $data hold_FF] ? [dict get $data hold_FF] : 1e6}]
  if {$hold_SS >= $hold_aim && $hold_FF >= $hold_aim} continue
  set setup [expr {[dict exists $data setup] ? [dict get $data setup] : 1e6}]
  set count 1
  while {$hold_SS + $count * $pad_SS < $hold_aim || $hold_FF + $count * $pad_FF < $hold_aim} {
    incr count
  }
  if {$setup - $count * $pad_cost < $setup_aim} {
    # Pad the shortest path alone where it leaves the longest, if setup there
    # has room
    if {[dict exists $forks $name] && [dict get $forks $name setup] - $count * $pad_cost >= $setup_aim} {
      set fork [dict get $forks $name]
      puts $log [format "end  %-48s setup %7.2f, hold %7.2f SS %7.2f FF: %d pads at %s (setup %.2f there)" \
        $name $setup $hold_SS $hold_FF $count [dict get $fork pin] [dict get $fork setup]]
      want_pads [dict get $fork pin] $count
      continue
    }
    # Else a hold buffer where the shortest path leaves goes from SLVT to LVT,
    # which adds about a fifth of its delay
    if {[dict exists $forks $name]} {
      set fork [dict get $forks $name]
      set cell [file dirname [dict get $fork pin]]
      if {[dict exists $holds $cell late] && [dict get $fork setup] - 0.3 * [dict get $holds $cell late] >= $setup_aim} {
        puts $log [format "end  %-48s setup %7.2f, hold %7.2f SS %7.2f FF: %s to LVT (setup %.2f there)" \
          $name $setup $hold_SS $hold_FF $cell [dict get $fork setup]]
        dict set slows $cell 1
        continue
      }
    }
    puts $log [format "end  %-48s setup %7.2f, hold %7.2f SS %7.2f FF: no room for %d pads" $name $setup $hold_SS $hold_FF $count]
    continue
  }
  puts $log [format "end  %-48s setup %7.2f, hold %7.2f SS %7.2f FF: %d pads" $name $setup $hold_SS $hold_FF $count]
  want_pads $name $count
}

# Swap the top's LVT cells on paths still under the setup aim to SLVT where
# the paths through them keep the hold margin
set swaps {}
set held 0
dict for {name data} $cells {
  if {![dict exists $data setup] || [dict get $data setup] >= $setup_aim} continue
  if {[string match hold* $name] || [lsearch -exact $removed $name] >= 0} continue
  set hold [expr {[dict exists $data hold] ? [dict get $data hold] : 1e6}]
  if {$hold < $hold_aim + $::env(HHD_ECO_FLAT_SWAP_HOLD_PS)} {
    incr held
    continue
  }
  dict set swaps $name [dict get $data setup]
}
puts $log "cells: [dict size $swaps] under the setup aim to SLVT, $held kept for hold"

# Load the routed top
foreach flavour {LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $::env(HHD_ECO_VIEWS)/hhd_part_slow.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HHD_ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Thin out the repeaters of each port still under the setup aim with hold
# to spare. The repairs string repeaters about 21 um apart down the channels
# beside the partitions, with a turn off the straight way, and scan_out[4]
# missed setup by 9 ps through six of them in hhd_top run 56. Going from the
# far end to the port, the first repeater stays and each later one goes
# where the one kept before it and the next point lie within the span.
set span [expr {$::env(HHD_ECO_FLAT_REPEATER_SPAN_UM) * $dbu}]
set thinned {}
proc repeater {inst} {
  expr {[regexp {^BUFx} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]}
}
foreach name $thin_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set points [list [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  while 1 {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $drivers] + [llength $loads] + [llength [$net getBTerms]] != 2} break
    set next [lindex [expr {$output ? $drivers : $loads}] 0]
    set inst [$next getInst]
    lassign [$inst getLocation] x y
    if {![repeater $inst]} {
      lappend points [list end $x $y]
      break
    }
    lappend points [list [$inst getName] $x $y]
    foreach term [$inst getITerms] {
      if {($output && [$term isInputSignal]) || (!$output && [$term isOutputSignal])} {
        set net [$term getNet]
      }
    }
  }
  # From the far end to the port
  set points [lreverse $points]
  set chain [lrange $points 1 end-1]
  if {[lindex $points 0 0] ne "end" || [llength $chain] < 3} continue
  set last [lindex $chain 0]
  set gone {}
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set next [lindex $points [expr {$index + 2}]]
    set reach [expr {abs([lindex $next 1] - [lindex $last 1]) + abs([lindex $next 2] - [lindex $last 2])}]
    if {$reach <= $span} {
      lappend gone [lindex $chain $index 0]
    } else {
      set last [lindex $chain $index]
    }
  }
  puts $log [format "port %-16s %d of %d repeaters out" $name [llength $gone] [llength $chain]]
  lappend thinned {*}$gone
}
close $log
puts [read [open $measure_base.edit]]

# Swap Vt in place: the twins share their footprint, so no wire changes
set swapped 0
foreach name [dict keys $swaps] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_flat: no cell $name to swap"
  }
  if {[regexp {^(\w+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
    set faster [[ord::get_db] findMaster "${stem}SL"]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
}

# Slow the chosen hold buffers in place
set slowed 0
foreach name [dict keys $slows] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_flat: no hold buffer $name to slow"
  }
  if {[regexp {^(\w+_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster "${stem}L"]
    incr slowed
  }
}

# With no buffer out or in no wire changes, and the last route's report stands
if {![llength $removed] && ![llength $pads] && ![llength $thinned]} {
  if {$swapped || $slowed} {
    puts "eco_flat: $swapped cells to SLVT, $slowed hold buffers to LVT, no buffer out or in"
    write_db $::env(HHD_ECO_DB)
  } else {
    puts "eco_flat: no change"
  }
  exit 0
}

# Take the chosen hold buffers and repeaters out and pad the chosen ends
# remove_buffers with no instance would strip every buffer, so nothing runs
# here without one.
remove_fillers
global_route -start_incremental
set touched {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match hold* $name]} {
    error "eco_flat: no hold buffer $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach name $thinned {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
if {[llength $removed] || [llength $thinned]} {
  remove_buffers {*}$removed {*}$thinned
}
set added {}
dict for {name count} $pads {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "eco_flat: no single pin $name to pad"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set step 0} {$step < $count} {incr step} {
    lappend touched [[[sta::sta_to_db_pin $pin] getNet] getName]
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_flat -net_name hold_flat_net]
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend added $db_buffer
    foreach term [$db_buffer getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
}

# Legalize the new buffers alone and route the changed nets again
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect
set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco_flat: $swapped cells to SLVT, $slowed hold buffers to LVT, [llength $removed] hold buffers and [llength $thinned] repeaters out, [llength $added] pads in, $violations router violations left"
if {$violations > 0} {
  error "eco_flat: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
