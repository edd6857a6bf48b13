# Slack table of the block

# Return the worst setup and hold slack overall, of each path group and at
# each port, as lines of text in ps
proc slack_table {} {
  set lines {}
  lappend lines [format "worst setup %.2f" [worst_slack -max]]
  lappend lines [format "worst hold %.2f" [worst_slack -min]]
  foreach side {max min} {
    set word [expr {$side eq "max" ? "setup" : "hold"}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
      set group [get_name [get_property $end endpoint_clock]]
      lappend lines [format "group %s %s %.2f" $group $word [get_property $end slack]]
    }
  }
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set setup [get_property [get_ports $port] slack_max]
    set hold [get_property [get_ports $port] slack_min]
    foreach name {setup hold} {
      set value [set $name]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set $name [format %.2f $value]
      } else {
        set $name none
      }
    }
    lappend lines "port $port setup $setup hold $hold"
  }
  return [lsort -unique $lines]
}

# Compare two slack tables, each number within a hundredth of a ps, and
# return the lines that differ
proc slack_differences {reference measured} {
  set differences {}
  foreach expected $reference found $measured {
    set same [expr {[llength $expected] == [llength $found]}]
    foreach word $expected other $found {
      if {$word eq $other} continue
      if {![string is double -strict $word] || ![string is double -strict $other] || abs($word - $other) > 0.011} {
        set same 0
      }
    }
    if {!$same} {
      lappend differences "'$found' against '$expected'"
    }
  }
  return $differences
}
