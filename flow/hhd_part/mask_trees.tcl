# SRAM write-mask trees

# The slew repair of placement feeds a macro's write-mask pins, which lie in
# a row along its edge, through a chain of up to 20 buffers, and timing repair
# cannot undo a chain. Such chains are taken out here, before the timing
# repair of placement, and each pin row gets a short tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mask_group_size 8
set mask_buffer BUFx6f_ASAP7_75t_SL

proc mask_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] && [string match wmask_in* [[$iterm getMTerm] getName]]}
}

proc chain_buffer {inst} {
  expr {[string match load_slew* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Collect the chain buffers behind each write-mask pin
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![mask_pin $iterm]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![chain_buffer [$driver getInst]]} break
      dict set candidates [[$driver getInst] getName] [$driver getInst]
      set net [[buffer_input [$driver getInst]] getNet]
    }
  }
}

# Keep the buffers that also drive other loads
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    foreach load [[[buffer_output $inst] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[mask_pin $load]} continue
      if {[dict exists $candidates [[$load getInst] getName]]} continue
      dict unset candidates $name
      set changed 1
      break
    }
  }
}
puts "mask trees: removing [dict size $candidates] chain buffers"
if {[dict size $candidates] > 0} {
  remove_buffers [lmap inst [dict values $candidates] {sta::db_inst_to_sta $inst}]
}

# Group each macro's mask pins by net and cut each row into groups
set trees 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set rows [dict create]
  foreach iterm [$inst getITerms] {
    if {![mask_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    dict lappend rows [[$iterm getNet] getName] $iterm
  }
  dict for {net_name pins} $rows {
    if {[llength $pins] <= $mask_group_size} continue

    # Sort the row along the macro's edge
    set placed {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y]
    }
    set box [$inst getBBox]
    set vertical [expr {abs([lindex [lsort -real -index 1 $placed] 0 1] - [lindex [lsort -real -index 1 $placed] end 1]) < \
                        abs([lindex [lsort -real -index 2 $placed] 0 2] - [lindex [lsort -real -index 2 $placed] end 2])}]
    set placed [lsort -real -index [expr {$vertical ? 2 : 1}] $placed]

    # Drive each group of pins from a buffer beside its middle pin
    set group_buffers {}
    for {set first 0} {$first < [llength $placed]} {incr first $mask_group_size} {
      set group [lrange $placed $first [expr {$first + $mask_group_size - 1}]]
      set middle [lindex $group [expr {[llength $group] / 2}]]
      set x [expr {[lindex $middle 1] / double($dbu)}]
      set y [expr {[lindex $middle 2] / double($dbu)}]
      set load_pins [lmap entry $group {sta::db_to_sta_pin [lindex $entry 0]}]
      set buffer [insert_buffer -buffer_cell $mask_buffer -load_pins $load_pins -location [list $x $y] -buffer_name mask_tree]
      lappend group_buffers $buffer
    }

    # Drive the group buffers from one buffer at their middle
    if {[llength $group_buffers] > 2} {
      set middle [lindex $group_buffers [expr {[llength $group_buffers] / 2}]]
      set load_pins [lmap buffer $group_buffers {get_pins -of_objects $buffer -filter "direction == input"}]
      insert_buffer -buffer_cell $mask_buffer -load_pins $load_pins -buffer_name mask_tree
    }
    incr trees
  }
}
puts "mask trees: built $trees trees"
