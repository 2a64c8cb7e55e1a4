# ============================================================================
# power_estimate.tcl
# Workload power estimate of a flow database by group
# ============================================================================

# Reads a database from any stage after placement, with placement or global
# route parasitics, and the pin activity of an earlier workload run. Pins that
# the earlier run did not see, such as new tree or repair buffers, take the
# activity that OpenSTA propagates from the clocks and annotated pins.
# Environment: ESTIMATE_DB, ESTIMATE_SDC, ESTIMATE_ACTIVITY, ESTIMATE_LIBS,
# ESTIMATE_PARASITICS (placement, global_route or a SPEF file),
# ESTIMATE_TABLE (optional instance table).

foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
# Nominal wire values, as for the typical corner
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics $::env(ESTIMATE_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

report_power
if {[info exists ::env(ESTIMATE_TABLE)] && $::env(ESTIMATE_TABLE) ne ""} {
  set table [open $::env(ESTIMATE_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
