# ============================================================================
# route_post.tcl
# Antenna diodes for gates new on the input nets
# ============================================================================

source $::env(FLOW_COMMON)/diodes.tcl

# A gate that the timing repair put on an input net since placement, or a
# gate whose diode legalisation moved away, gets a diode of its own.
set block [ord::get_db_block]
global_route -start_incremental
utl::info FLW 77 "[::place_diodes $block input_antenna 50.0] antenna diodes added on the input nets"
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
check_placement
estimate_parasitics -global_routing
