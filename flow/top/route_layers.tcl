# ============================================================================
# route_layers.tcl
# Detailed routing held to Metal2 to Metal5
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
