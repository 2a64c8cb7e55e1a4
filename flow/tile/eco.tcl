# ============================================================================
# eco.tcl
# Setup repaired by sizing on the routed tile
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction for each corner
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 79 "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# The estimate at global routing is up to 0.3 ns pessimistic on the
# evaluators' sum paths, so their last misses show only in sign-off's
# extraction. They are repaired by sizing and pin swaps alone, which keep
# every wire, to a margin of 0.03 ns.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 0.03 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -repair_tns 100 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Resized cells move, every other cell stays put
set resized {}
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 81 "[llength $resized] cells resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 82 "[dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
