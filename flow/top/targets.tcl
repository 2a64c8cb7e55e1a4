# ============================================================================
# targets.tcl
# Floorplan and scan targets of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Boxes are in um. The column is 2,285.28 um wide and the tile 687.36 um,
# which puts the die's east edge at 5,104.80 um. The notch above the tile
# row belongs to the motion estimator. A utilization in whole percent is met
# when the routed figure rounds to it.
set targets(design)           mvpp
set targets(utilization_max)  52.5
set targets(utilization_min)  51.5
set targets(regions)          {{column 0.00 0.00 2285.28 1622.88}}
set targets(keepouts)         {{notch 2285.28 811.44 5104.80 1622.88}}

# Facing SRAM pairs: the lower macro is mirrored so that both rows of pins
# meet in the channel between them.
set targets(macro_orients)    {R0 MX}
set targets(macro_counts) {
  mvpp_tile                        4
  RM_IHPSG13_1P_512x64_c2_bm_bist  8
  RM_IHPSG13_1P_256x48_c2_bm_bist  4
  RM_IHPSG13_1P_256x32_c2_bm_bist  1
}
set targets(macro_orient_of) {
  u_tile*                   R0
  u_bank_a*/u_macro         MX
  u_bank_b*/u_macro         R0
  u_vector0/u_macro         MX
  u_vector1/u_macro         R0
  u_vector2/u_macro         MX
  u_vector3/u_macro         R0
  u_boundary_memory/u_macro MX
}

# ----------------------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------------------

set targets(tile_row)         {u_tile0 u_tile1 u_tile2 u_tile3}
set targets(channel_max)      15.0
set targets(crossing_layer)   Metal3

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# The notch face is the column's east edge above the tile row, inside the
# die's bounding box: x = 2285.28 um, y from 811.44 to 1622.88 um.
set targets(pin_sides)        {west north notch}
set targets(face,notch)       {2285.28 811.44 2285.28 1622.88}
set targets(pin_edges) {
  cand_*    notch
  clk       notch
  rst_n     notch
  vec_*     west
  scan_*    west
  apb_*     north
  pclk      north
  presetn   north
}
set targets(pin_layers)       {Metal3 Metal2}
set targets(pin_pitch)        0.84
set targets(pin_pairs)        {}
set targets(supply_layer)     TopMetal2
set targets(routing_layers)   {Metal2 Metal5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 3 are the top's own; 4 to 11 pass to the tiles.
set targets(scan_cells)       {sg13g2_sdfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfbbp_*}
set targets(plain_flops)      {sg13g2_dfrbpq_* sg13g2_dfrbp_*}
set targets(scan_chains)      4
set targets(scan_stitched)    1
set targets(scan_enable)      scan_en
set targets(scan_in)          {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set targets(scan_out)         {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Stitching writes the chain order beside the placed database.
set targets(chain_file)       mvpp.chains
