# ============================================================================
# route_post.tcl
# Setup margin and antenna diodes after global routing
# ============================================================================

source $::env(FLOW_COMMON)/diodes.tcl
set block [ord::get_db_block]

# Sign-off's extraction gave an input path into an edge buffer's clock gate
# 0.10 ns less slack than the estimate that global routing repaired to zero
# (east_exchange_in[18], -0.104 ns). Setup is repaired once more to a 0.15 ns
# margin on the estimate.
repair_timing_helper -setup -setup_margin 0.15
repair_timing_helper -hold

# A gate that the timing repair put on an input net since placement, or a
# gate whose diode legalisation moved away, gets a diode of its own.
global_route -start_incremental
utl::info FLW 77 "[::place_diodes $block input_antenna 50.0] antenna diodes added on the input nets"
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
check_placement
estimate_parasitics -global_routing
