# ============================================================================
# route_layers.tcl
# Layers and supply clean-up ahead of detailed routing
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Nets named after ports
# ----------------------------------------------------------------------------

# A net that carries a port's name without the port would join the two in
# any written netlist. Stitching left one such tie net in databases placed
# before scan_drive_output renamed them.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_tie"
    incr renamed
  }
}
utl::info FLW 70 "$renamed nets renamed that carried a port's name without the port"

# ----------------------------------------------------------------------------
# SRAM grid stripes over the SRAM edges
# ----------------------------------------------------------------------------

# The stripes are removed here rather than in the grid step because the
# placer reads the grid. Taken out there, they moved 15,207 instances in
# global placement and stalled repair after global routing (run
# edge-stripes-2), so floorplan to global route keep them.
source $::env(TOP_FLOW)/edge_stripes.tcl
utl::info FLW 84 "[::remove_edge_stripes $block] SRAM grid stripes over SRAM edges removed"
