# ============================================================================
# tile_eco.tcl
# ECO 1 on the routed tile: no exchange write in reset
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

proc ::eco_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

set before [::eco_state $block]
set nets_before [llength [$block getNets]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Reset of the tile
# ----------------------------------------------------------------------------

# The tile's reset leaves as east_reset_n through buffers only. Its root is
# the first net up that chain that a logic cell drives, and every net below
# the root through buffers carries the same reset.
proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc ::eco_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set reset_root [[$block findBTerm east_reset_n] getNet]
while 1 {
  set driver [::eco_driver $reset_root]
  if {$driver eq "" || ![::eco_is_buffer $driver]} break
  set reset_root [[$driver findITerm A] getNet]
}
utl::info FLW 60 "tile reset root [$reset_root getName], driven by [$driver getName]"

set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [::eco_is_buffer $inst]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
utl::info FLW 61 "[llength $reset_nets] nets carry the tile reset"

# The tap is the reset net with a load nearest the gate, among nets that
# reach no port and have room under the fanout limit of 8.
proc ::eco_reset_tap {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Free sites from fill
# ----------------------------------------------------------------------------

# A new cell takes the nearest run of fill cells that is wide enough. The
# run's fill cells are removed, and the sites that the cell leaves over get
# new fill cells of their own.
proc ::eco_fill_runs {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {[llength $run] && $x_min == [lindex $run 1]} {
        lset run 1 $x_max
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {[llength $run]} { lappend runs $run }
        set run [list $x_min $x_max $y [list $inst]]
      }
    }
    if {[llength $run]} { lappend runs $run }
  }
  return $runs
}

proc ::eco_take_site {block master x y} {
  set width [$master getWidth]
  set best ""
  set best_distance 0
  foreach run [::eco_fill_runs $block] {
    lassign $run x_min x_max run_y insts
    if {$x_max - $x_min < $width} continue
    set place_x [expr {min(max($x_min, $x - $width / 2), $x_max - $width)}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set place_x [expr {$x_min + (($place_x - $x_min) / $site) * $site}]
    set distance [expr {abs($place_x - $x) + abs($run_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $place_x $run_y $x_min $x_max $insts]
      set best_distance $distance
    }
  }
  return $best
}

set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [$db findMaster $name]
}
set ::eco_fill_index 0
proc ::eco_fill_gap {block masters x_min x_max y orient} {
  set x $x_min
  while {$x < $x_max} {
    foreach master $masters {
      if {$x + [$master getWidth] <= $x_max} break
    }
    set inst [odb::dbInst_create $block $master "eco1_fill_$::eco_fill_index"]
    incr ::eco_fill_index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
}

# ----------------------------------------------------------------------------
# Exchange valid gated by the reset
# ----------------------------------------------------------------------------

# Each exchange input's valid bit reaches the edge buffers' write decode from
# its port buffer. A new AND gate between that buffer and the decode takes
# the tile's reset as its second input, so that the patched RTL's
# west_exchange_valid and east_exchange_valid drive every former load.
set and_master [$db findMaster sg13g2_and2_1]
set added {}
set new_nets {}
set changed_nets {}
set removed_fill {}
foreach {side port} {west west_exchange_in[21] east east_exchange_in[21]} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [::eco_is_buffer [$iterm getInst]]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq ""} {
    utl::error FLW 62 "$port has no port buffer"
  }
  set valid [[$port_buffer findITerm X] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$valid getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  if {![llength $loads]} {
    utl::error FLW 63 "$port drives no load"
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]

  set tap [::eco_reset_tap $reset_nets $x $y]
  if {$tap eq ""} {
    utl::error FLW 64 "no reset net with room for the $side gate"
  }

  set name "eco1_${side}_exchange_valid"
  set gate [odb::dbInst_create $block $and_master $name]
  set gated [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm A] connect $valid
  [$gate findITerm B] connect $tap
  [$gate findITerm X] connect $gated

  set site [::eco_take_site $block $and_master $x $y]
  if {$site eq ""} {
    utl::error FLW 65 "no free run of sites for the $side gate"
  }
  lassign $site place_x place_y run_min run_max fills
  set place_end [expr {$place_x + [$and_master getWidth]}]
  set orient [[lindex $fills 0] getOrient]
  set gap_min $place_x
  set gap_max $place_end
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] <= $place_x || [$box xMin] >= $place_end} continue
    set gap_min [expr {min($gap_min, [$box xMin])}]
    set gap_max [expr {max($gap_max, [$box xMax])}]
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $gate setOrient $orient
  $gate setLocation $place_x $place_y
  $gate setPlacementStatus PLACED
  ::eco_fill_gap $block $fill_masters $gap_min $place_x $place_y $orient
  ::eco_fill_gap $block $fill_masters $place_end $gap_max $place_y $orient

  lappend added $name
  lappend new_nets $gated
  lappend changed_nets $valid $tap
  utl::info FLW 66 [format "%s: %s after %s, %d loads, reset from %s, at %.2f %.2f um" \
    $side $name [$port_buffer getName] [llength $loads] [$tap getName] \
    [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]]
}
global_connect
utl::info FLW 67 "fill cells removed: $removed_fill; $::eco_fill_index fill cells added"

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 68 "placement check failed: $message"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net on a new gate or with a moved pin loses its wires. The router
# also routes again the neighbours that it meets in the tiles it opens
# (254 nets, clock nets among them, in run eco1-tile); holding every other
# net as special wiring crashed it at its end (runs/eco1/eco1-tile.rst).
set rerouted {}
foreach net [concat $changed_nets $new_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
utl::info FLW 69 "[llength $rerouted] nets routed: $rerouted"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  utl::error FLW 70 "the ECO left unrouted nets"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set after [::eco_state $block]
set moved 0
set resized 0
dict for {name state} $before {
  if {![dict exists $after $name]} continue
  set now [dict get $after $name]
  if {[lindex $now 0] ne [lindex $state 0] || [lindex $now 2] ne [lindex $state 2]} { incr moved }
  if {[lindex $now 1] ne [lindex $state 1]} { incr resized }
}
utl::info FLW 71 [format "cells added %d, fill removed %d, fill added %d, moved %d, resized %d" \
  [llength $added] [llength $removed_fill] $::eco_fill_index $moved $resized]
utl::info FLW 72 "nets $nets_before before, [llength [$block getNets]] after"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach name $added {
  report_checks -through [get_pins $name/X] -path_delay max -format full_clock_expanded -digits 3
  report_checks -through [get_pins $name/X] -path_delay min -format full_clock_expanded -digits 3
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
