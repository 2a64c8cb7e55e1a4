# ============================================================================
# route_pre.tcl
# Routing layers and antenna diodes at the tiles
# ============================================================================

source $::env(TOP_FLOW)/fastroute.tcl

# ----------------------------------------------------------------------------
# Antenna diodes at the tile edges
# ----------------------------------------------------------------------------

# The tile's abstract has no antenna values, so the router's antenna check
# cannot see a top wire that ends on a gate inside a tile, nor a tile output
# that is the only diffusion on a long top net. Every top net that enters a
# tile gets a diode beside the tile pin, and every top gate that a tile
# drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc ::top_diode {block master net x y} {
  set name "tile_antenna_$::top_diodes"
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::top_diodes
}
set ::top_diodes 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set tile_inputs {}
  set tile_driven 0
  set top_inputs {}
  set top_driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set in_tile [expr {[[[$iterm getInst] getMaster] getName] eq "mvpp_tile"}]
    if {$in_tile && [$iterm isInputSignal]} {
      lappend tile_inputs $iterm
    } elseif {$in_tile && [$iterm isOutputSignal]} {
      set tile_driven 1
    } elseif {[$iterm isInputSignal]} {
      lappend top_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set top_driven 1
    }
  }
  if {$top_driven} {
    foreach iterm $tile_inputs {
      set box [$iterm getBBox]
      ::top_diode $block $diode $net [$box xMin] [$box yMin]
    }
  }
  if {$tile_driven} {
    foreach iterm $top_inputs {
      set box [[$iterm getInst] getBBox]
      ::top_diode $block $diode $net [$box xMax] [$box yMin]
    }
  }
}
utl::info FLW 71 "$::top_diodes antenna diodes placed at the tile edges"

global_connect
detailed_placement
check_placement
