# ============================================================================
# edge_stripes.tcl
# SRAM grid stripes removed where they cross an SRAM's edge
# ============================================================================

# The SRAM grid's last Metal5 stripe reaches 0.66 um past the SRAM's north
# edge. On a mirrored SRAM that is the pin edge, and the base route of runs
# top-52 and rebuild-1.0 spent most of its 83 minutes on shorts to it
# (vector memory 2). On an unmirrored SRAM it lies in the channel above,
# where the router met it once the first stripes were gone (vector memory
# 1). Every stripe that crosses an SRAM's north or south edge is therefore
# taken out with the vias inside it; the SRAM keeps its other stripes.
proc ::remove_edge_stripes {block} {
  set tech  [$block getTech]
  set metal5 [$tech findLayer Metal5]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set macro [$inst getBBox]
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        set stripes {}
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
          set north [expr {[$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMax]}]
          set south [expr {[$box yMin] < [$macro yMin] && [$box yMax] > [$macro yMin]}]
          if {($north || $south) &&
              [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]} {
            lappend stripes $box
          }
        }
        foreach stripe $stripes {
          set x0 [$stripe xMin]; set x1 [$stripe xMax]
          set y0 [$stripe yMin]; set y1 [$stripe yMax]
          foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 &&
                [$box yMin] >= $y0 - 500 && [$box yMax] <= $y1 + 500} {
              odb::dbSBox_destroy $box
            }
          }
          odb::dbSBox_destroy $stripe
          incr removed
        }
      }
    }
  }
  return $removed
}
