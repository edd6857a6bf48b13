# Routed ECO on the top

read_db $::env(HHD_ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route layers as in the flow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the nets whose pins lie on both sides of a partition
# Over a partition only M7 is open, and no repeater can stand there, so such a
# net crosses the 143 um in one M7 wire. At the minimum width two of them broke
# the 60 ps slew limit at sign-off (hhd_top run 13), so they get twice the
# width and spacing.
set span [expr {int($::env(HHD_ECO_SPAN_UM) * $dbu)}]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set y [lindex [$inst getLocation] 1]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low ne "" && $high - $low >= $span} {
    lappend nets $net
  }
}
puts "eco: [llength $nets] nets span [format %.1f $::env(HHD_ECO_SPAN_UM)] um or more across a partition"

# Check the span setting against the partitions, since a layout may have no such net
set tallest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set tallest [expr {max($tallest, [$box yMax] - [$box yMin])}]
}
if {$tallest < $span} {
  error "eco: no partition is [format %.1f $::env(HHD_ECO_SPAN_UM)] um tall; the span setting does not match the layout"
}
if {[llength $nets] == 0} {
  puts "eco: no net to widen"
  exit 0
}

# Widen them and route them again
create_ndr -name over_partition -width {M7 *2} -spacing {M7 *2}
global_route -start_incremental
foreach net $nets {
  puts "eco: [$net getName] gets the wide rule"
  assign_ndr -ndr over_partition -net [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(HHD_ECO_DRC) -droute_end_iter 64 -verbose 1

# Stop on any router violation left
set violations [llength [regexp -all -inline {violation type} [read [open $::env(HHD_ECO_DRC)]]]]
puts "eco: $violations router violations left"
if {$violations > 0} {
  error "eco: the router left $violations violations"
}
write_db $::env(HHD_ECO_DB)
