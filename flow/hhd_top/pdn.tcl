# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channels from the placed partitions
set part_south $die_height
set part_north 0.0
foreach inst [$block getInsts] {
  if {![string match "u_part*" [$inst getName]]} continue
  set box [$inst getBBox]
  set part_south [expr {min($part_south, [$box yMin] / double($dbu))}]
  set part_north [expr {max($part_north, [$box yMax] / double($dbu))}]
}
set south_middle [expr {$part_south / 2.0}]
set north_middle [expr {($part_north + $die_height) / 2.0}]

# Space the M6 pairs so that one pair runs along the middle of each channel
set pair_half [expr {(2 * 0.288 + 0.096) / 2.0}]
set m6_count [expr {max(1, int(round(($north_middle - $south_middle) / 10.8)))}]
set m6_pitch [expr {round(($north_middle - $south_middle) / $m6_count / 0.064) * 0.064}]
set m6_offset [expr {$south_middle - $pair_half}]
puts "pdn: M6 pairs every [format %.3f $m6_pitch] um from [format %.3f $m6_offset] um"

# Space the M9 strap groups across the die, centered on it
# Each supply's bump lands on a group of four straps, because a single strap
# under a bump fed the M8 straps between the bump rows through 20 um of thin M9,
# and the top's drop was 2.9% (run 07). Straps closer than 2.4 um are dropped
# by the grid builder.
# The column pitch is the largest on the 0.08 um grid, up to the bump pitch, at
# which the outer groups stand within 5.1 um of the die's ends. At the bump
# pitch itself the die of hhd_top run 43 left 17 um at each end, and the west
# partition's corner, 38.6 um from its nearest VDD group, dropped 1.62% at its
# landings in the flat analysis.
set bump_pitch $::env(BUMP_PITCH_UM)
set bump_edge 5.1
set m9_width 1.6
set m9_gap 2.4
set m9_straps 4
set m9_group [expr {$m9_straps * $m9_width + ($m9_straps - 1) * $m9_gap}]
set m9_span [expr {$die_width - 2.0 * $bump_edge - $m9_group}]
set bump_columns [expr {int(ceil($m9_span / $bump_pitch + 0.5 - 1e-6))}]
set column_pitch [expr {floor($m9_span / ($bump_columns - 0.5) / 0.08 + 1e-6) * 0.08}]
set m9_offset [expr {($die_width - ($bump_columns - 0.5) * $column_pitch - $m9_group) / 2.0}]
puts "pdn: $bump_columns M9 groups a supply every [format %.2f $column_pitch] um from [format %.3f $m9_offset] um"

# Build the standard-cell and channel grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 5.4 um, as in the partitions. At 10.8 um the top's own cells
# beside the light-bank columns dropped 1.76% (VDD), about two thirds of it in
# the rails and via stacks below M5 (hhd_top run 17). The denser straps cost
# global routing's overflow 3,072 to 3,947 on the same netlist.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 4.0
# M8 straps at their widest (2.0 um, with the 1.0 um spacing of wide metal)
# every 6.0 um, for the partitions' west and east edges, which lie up to 28 um
# from their nearest bump of the same supply
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
foreach {net net_offset} [list VSS 0.0 VDD [expr {$column_pitch / 2.0}]] {
  for {set strap 0} {$strap < $m9_straps} {incr strap} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $column_pitch -nets $net \
      -offset [expr {$m9_offset + $net_offset + $strap * ($m9_width + $m9_gap)}]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partition -macro -cells {hhd_part} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 4.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# Join the light banks' M4 supply pins with M5 straps of their own
define_pdn_grid -name bank -macro -cells {fakeregfile_128x64} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
