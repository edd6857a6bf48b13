# Flat IR case: no M7 straps over u_part1

# Remove the top's M7 straps over u_part1 and the vias that join them
set cut [[$block findInst u_part1] getBBox]
set removed 0
foreach wire $top_wires {
  foreach shape [$wire getWires] {
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"M7" ni $layers} {
      continue
    }
    if {[$shape xMin] < [$cut xMin] || [$shape xMax] > [$cut xMax] || [$shape yMin] < [$cut yMin] || [$shape yMax] > [$cut yMax]} {
      continue
    }
    odb::dbSBox_destroy $shape
    incr removed
  }
}
puts "ir_flat: removed $removed of the top's M7 shapes and vias over u_part1"
