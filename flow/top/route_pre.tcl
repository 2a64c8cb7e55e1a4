# ============================================================================
# route_pre.tcl
# Routing layers and antenna diodes at the macros
# ============================================================================

source $::env(TOP_FLOW)/fastroute.tcl
source $::env(FLOW_COMMON)/diodes.tcl

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# The tile's abstract has no antenna values, so the router's antenna check
# cannot see a top wire that ends on a gate inside a tile, nor a tile output
# that is the only diffusion on a long top net. An SRAM's own wire takes up
# to 41% of its input's limit, which repair_antennas does not always leave
# room for. Each of these pins, and each gate behind an input port, gets a
# diode beside it. Most were placed with the cells; the nets that the clock
# tree made, and pins whose diode legalisation moved away, get theirs here.
set block [ord::get_db_block]
utl::info FLW 71 "[::place_diodes $block pin_antenna 50.0] antenna diodes added at the macro pins and port loads"

global_connect
detailed_placement
check_placement
