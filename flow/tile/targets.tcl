# ============================================================================
# targets.tcl
# Floorplan and scan targets of the scoring tile
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set targets(design)           mvpp_tile
set targets(utilization_max)  52.5
set targets(utilization_min)  51.5
set targets(regions)          {core}
set targets(keepouts)         {}
set targets(macro_orients)    {}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set targets(pin_sides)        {west east}
set targets(pin_layers)       {Metal3 Metal2}
set targets(pin_pitch)        1.26
set targets(supply_layer)     Metal5
set targets(routing_layers)   {Metal2 Metal4}

# Each east pin faces the west pin of the east neighbour that it connects
# to, bit for bit, at the same height and on the same layer.
set targets(pin_pairs) {
  east_lane          west_lane
  east_return        west_return
  east_exchange_out  west_exchange_in
  east_exchange_in   west_exchange_out
  east_clock         west_clock
  east_reset_n       west_reset_n
  east_config        west_config
  east_scan_enable   west_scan_enable
  east_scan_mode     west_scan_mode
  east_scan_out      west_scan_in
  east_scan_in       west_scan_out
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set targets(scan_cells)       {sg13g2_sdfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfbbp_*}
set targets(plain_flops)      {sg13g2_dfrbpq_* sg13g2_dfrbp_*}
set targets(scan_chains)      2
set targets(scan_stitched)    1
set targets(scan_in)          {west_scan_in[0] west_scan_in[1]}
set targets(scan_out)         {west_scan_out[0] west_scan_out[1]}
set targets(scan_enable)      west_scan_enable
