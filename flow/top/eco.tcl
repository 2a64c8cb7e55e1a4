# ============================================================================
# eco.tcl
# Clock leaves and timing repaired on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# ECO_MODE full takes the routed base database through every step below.
# ECO_MODE electrical starts from a routed ECO database and repairs only
# the pins that sign-off's extraction of it shows over their limits.
set ::eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
if {$::eco_mode ni {full electrical}} {
  utl::error FLW 89 "ECO_MODE must be full or electrical, not $::eco_mode"
}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction for each corner, where it exists
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 90 "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

proc ::eco_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
remove_fillers
set before [::eco_state $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Supply pins and scan port buffers
# ----------------------------------------------------------------------------

# global_connect passes over do-not-touch cells, so they are released for it
proc ::eco_connect {block} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend fixed $inst
    }
  }
  global_connect
  foreach inst $fixed {
    $inst setDoNotTouch 1
  }
}
::eco_connect $block

# A scan port that meets a flip-flop directly gets a buffer beside its pin
set core [$block getCoreArea]
set port_buffers 0
# The electrical round finds them buffered by the full round.
set ports {}
if {$::eco_mode eq "full"} {
  set ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {max([$core xMin] + 2000, [$box xMin])}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_port_input -net_name eco_port_input_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $port] -location [list $x $y] \
      -buffer_name eco_port_output -net_name eco_port_output_net
  }
  incr port_buffers
}
utl::info FLW 94 "$port_buffers scan port buffers added"

# A pin named in a report, with its bus brackets as they are or escaped
proc ::eco_find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  }
  return $pin
}

# The leaf buffer that drives a register clock pin, through inverters
proc ::eco_leaf_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set touched {}

# ----------------------------------------------------------------------------
# Clock lines
# ----------------------------------------------------------------------------

# Each line ends in a chain of sg13g2_buf_8 at its tile 0 pin (see
# cts_post.tcl). Every round levels the tile roots on its own extraction:
# an early root's line gets buffers, about 0.11 ns each at the slow corner,
# up to the latest root. Fixed counts from an earlier floorplan left tile 1
# 0.2 ns ahead of the others after the first ECO round of run power-top-e1.
#
# A line reaches tile k through the clock repeaters of tiles 0 to k - 1,
# whose arcs the tile's view times from an ideal input edge. Levelled on
# the view, the roots of tiles 1 to 3 came 0.105, 0.176 and 0.216 ns after
# tile 0's in flat timing (run power-top-e2, first ECO round), so those
# amounts are added to the view's arrivals.
set crossing {0.0 0.105e-9 0.176e-9 0.216e-9}
sta::worst_slack_cmd max
set roots {}
for {set k 0} {$k < 4} {incr k} {
  set pin [get_pins "u_tile$k/west_clock\[0\]"]
  lappend roots [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow] +
                       [lindex $crossing $k]}]
}
set latest_root [tcl::mathfunc::max {*}$roots]
set line_step 0.11e-9
set line_master [[ord::get_db] findMaster sg13g2_buf_8]
set tile0 [$block findInst u_tile0]
for {set k 0} {$k < 4} {incr k} {
  set pin [$tile0 findITerm "west_clock\[$k\]"]
  set root [lindex $roots $k]
  set count [expr {int(round(($latest_root - $root) / $line_step))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [$pin getNet]
    $net setDoNotTouch 0
    set serial 0
    while {[$block findInst "eco_line${k}_delay$serial"] ne "NULL"} {
      incr serial
    }
    set name "eco_line${k}_delay$serial"
    set buffer [odb::dbInst_create $block $line_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $pin connect $output
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    $output setDoNotTouch 1
    $buffer setDoNotTouch 1
  }
  lset roots $k [expr {$root + $count * $line_step}]
  utl::info FLW 95 [format "clock line %d: root %.3f ns at the slow corner, %d delay buffers added" \
    $k [expr {$root * 1e9}] $count]
}
::eco_connect $block

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------

# Flat skew runs from the earliest register of either level to the latest
# of the other. Every round sets the root delay of the top's tree again on
# its own extraction, as the tree stage does, for the least of top latest
# less tile earliest and tile latest less top earliest. The leaves below
# raise the top's early registers to 0.35 ns ahead of its late end. The
# tiles' registers span their view's clock tree paths behind each levelled
# root.
set view ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *mvpp_tile* [file tail $lib]]} {
    set view $lib
  }
}
set file [open $view]
set text [read $file]
close $file
set view_range {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $text -> time]} {
    utl::error FLW 96 "$view has no ${side}_clock_tree_path"
  }
  lappend view_range [expr {$time * 1e-9}]
}
set tile_low  [expr {[tcl::mathfunc::min {*}$roots] + [lindex $view_range 0]}]
set tile_high [expr {[tcl::mathfunc::max {*}$roots] + [lindex $view_range 1]}]
lassign [::clock_arrival::measure clk] name pins means
set times [lsort -real [lmap {pin corners} $pins {dict get $corners slow}]]
set late [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
set top_low [expr {max([lindex $times 0], $late - 0.35e-9)}]
set top_high [lindex $times end]

set root [$block findInst clock_top_root]
set chain {}
set net [[$root findITerm A] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(clock|eco)_top_delay} [$driver getName]]} break
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
set root_step 0.11e-9
set best_count 0
set best_skew 1.0
for {set count -[llength $chain]} {$count <= 10} {incr count} {
  set shift [expr {$count * $root_step}]
  set skew [expr {max($top_high + $shift - $tile_low, $tile_high - $top_low - $shift)}]
  if {$skew < $best_skew - 1e-13} {
    set best_skew $skew
    set best_count $count
  }
}
utl::info FLW 97 [format "tiles %.3f to %.3f ns, top %.3f to %.3f ns: %+d root delay buffers for %.3f ns of skew" \
  [expr {$tile_low * 1e9}] [expr {$tile_high * 1e9}] [expr {$top_low * 1e9}] [expr {$top_high * 1e9}] \
  $best_count [expr {$best_skew * 1e9}]]

# A removed buffer's input net takes its loads; a new one goes at the root
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set i 0} {$i < -$best_count} {incr i} {
  set buffer [lindex $chain $i]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  set kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  $buffer setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $input_net setDoNotTouch $kept
  lappend touched $input_net
}
for {set i 0} {$i < $best_count} {incr i} {
  set input [$root findITerm A]
  set net [$input getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set serial 0
  while {[$block findInst "eco_top_delay$serial"] ne "NULL"} {
    incr serial
  }
  set name "eco_top_delay$serial"
  set buffer [odb::dbInst_create $block $delay_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $input connect $output
  set box [$input getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch $kept
}
::eco_connect $block

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Routed, the clock wires that detour round the SRAMs leave some leaves of
# the top's tree up to 0.9 ns behind others, more than the tree's global
# route foresaw. Each leaf buffer whose earliest register comes more than
# 0.35 ns ahead of the late end (98th percentile, slow corner) gets delay
# buffers ahead of it, each placed at the leaf. At 0.4 ns the first ECO left
# the top's registers over 0.70 ns and all registers 0.702 ns apart. The
# count is rounded up from the leaf's earliest register, because single
# early registers set the skew: rounded from the leaf's mean, one leaf got
# no buffer and its first two registers ended 0.704 ns ahead of the latest
# (run edge-stripes-3). No leaf's latest register is taken past the top's
# latest.
lassign [::clock_arrival::measure clk] name pins means
set leaves {}
set times {}
dict for {pin corners} $pins {
  set time [dict get $corners slow]
  lappend times $time
  set leaf [::eco_leaf_of $pin]
  if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    dict lappend leaves $leaf $time
  }
}
set times [lsort -real $times]
set late   [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
set target [expr {$late - 0.35e-9}]
utl::info FLW 91 [format "top registers %.3f to %.3f ns, late end %.3f ns, target %.3f ns" \
  [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] [expr {$late * 1e9}] [expr {$target * 1e9}]]

set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set step 0.11e-9
set added 0
set moved 0
set latest [lindex $times end]
set held 0
dict for {leaf arrivals} $leaves {
  set count [expr {min(8, int(ceil(($target - [tcl::mathfunc::min {*}$arrivals]) / $step)))}]
  set room  [expr {int(floor(($latest - [tcl::mathfunc::max {*}$arrivals]) / $step))}]
  if {$room < $count} {
    set count $room
    incr held
  }
  if {$count <= 0} continue
  set input [$leaf findITerm A]
  set box [$input getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set serial $added
    while {[$block findInst "eco_clock_delay$serial"] ne "NULL"} {
      incr serial
    }
    set name "eco_clock_delay$serial"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $input connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr moved
}
utl::info FLW 92 "$added delay buffers ahead of $moved of [dict size $leaves] leaves, $held held back by the latest register"
::eco_connect $block

# ----------------------------------------------------------------------------
# Pins over their limits in the routed ECO database
# ----------------------------------------------------------------------------

if {$::eco_mode eq "electrical"} {
  lassign [::clock_arrival::measure clk] name pins means
  # An SRAM input whose edge is over its limit is fed by a long wire: a
  # buffer beside the pin drives it, and the wire ends on the buffer.
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_macro_inputs.rpt
  set file [open $::env(REPORTS_DIR)/eco_macro_inputs.rpt]
  set macro_inputs 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [::eco_find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco_macro_input -net_name eco_macro_input_net
    incr macro_inputs
  }
  close $file
  utl::info FLW 88 "$macro_inputs macro inputs buffered for slew"
}

# Leaf buffers whose registers see a clock edge slower than 0.11 ns at the
# slow corner take the next larger buffer, and the electrical rounds repeat
# the step on their own extraction. The typical corner is not loaded here:
# at 0.19 ns four clock pins stayed over the 150 ps limit there, and at
# 0.15 and 0.13 ns two (164.7 ps, run top-52), 560 um south of a trunk
# buffer that drives them directly. Most leaves are sg13g2_buf_4 for their
# power, so a single step to sg13g2_buf_8 is tried first.
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_leaves {}
dict for {pin corners} $pins {
  if {[get_property $pin slew_max] > 0.11} {
    set leaf [::eco_leaf_of $pin]
    if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]] && $leaf ni $slow_leaves} {
      lappend slow_leaves $leaf
    }
  }
}
set upsized 0
set ::eco_upsized {}
foreach leaf $slow_leaves {
  set master [[$leaf getMaster] getName]
  if {[dict exists $next_size $master]} {
    $leaf swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    lappend ::eco_upsized $leaf
    incr upsized
  }
}
utl::info FLW 98 "$upsized leaf buffers upsized for the clock slew"

# A leaf that is already the strongest buffer and still gives a slow edge
# drives registers spread over up to 1,400 um, so its wire sets the edge.
# Registers more than 150 um west, east, south or north of it move to a
# sg13g2_buf_8 of their own, placed at their centre and driven by the leaf.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach [ord::microns_to_dbu 150]
set splits 0
foreach leaf $slow_leaves {
  if {[[$leaf getMaster] getName] ne "sg13g2_buf_16" || [lsearch -exact $::eco_upsized $leaf] >= 0} continue
  if {$::eco_mode ne "electrical"} {
    utl::warn FLW 87 "clock leaf [$leaf getName] is already the strongest buffer"
    continue
  }
  set box [$leaf getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set output [[$leaf findITerm X] getNet]
  set groups [dict create west {} east {} south {} north {}]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $leaf || ![$iterm isInputSignal]} continue
    set sink [[$iterm getInst] getBBox]
    set x [expr {([$sink xMin] + [$sink xMax]) / 2}]
    set y [expr {([$sink yMin] + [$sink yMax]) / 2}]
    if {$x < $leaf_x - $reach} {
      dict lappend groups west $iterm
    } elseif {$x > $leaf_x + $reach} {
      dict lappend groups east $iterm
    } elseif {$y < $leaf_y - $reach} {
      dict lappend groups south $iterm
    } elseif {$y > $leaf_y + $reach} {
      dict lappend groups north $iterm
    }
  }
  dict for {side iterms} $groups {
    if {![llength $iterms]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set sink [[$iterm getInst] getBBox]
      incr sum_x [$sink xMin]
      incr sum_y [$sink yMin]
    }
    # A later electrical round finds the names of the earlier one taken.
    set index $splits
    while {[$block findInst "eco_clock_split$index"] ne "NULL"} {
      incr index
    }
    set name "eco_clock_split$index"
    set buffer [odb::dbInst_create $block $split_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr splits
    utl::info FLW 86 "clock leaf [$leaf getName]: [llength $iterms] sinks to the $side on $name"
  }
}
utl::info FLW 85 "$splits clock leaf splits"
::eco_connect $block

# ----------------------------------------------------------------------------
# Legalisation of the new cells
# ----------------------------------------------------------------------------

# Every cell that was placed before and keeps its master stays put; new and
# resized cells move.
proc ::eco_legalise {block before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
::eco_legalise $block $before

# ----------------------------------------------------------------------------
# Timing and electrical repair
# ----------------------------------------------------------------------------

# In the electrical round repair_design counts the antenna diodes as fanout
# and strings sg13g2_buf_1 fanout buffers on routed nets that it sees
# without wires, which took one path from +0.046 to -0.259 ns in sign-off.
# That round buffers only the drivers that sign-off's extraction shows over
# their limits.
if {$::eco_mode eq "full"} {
  repair_design_helper
}

# Drivers that repair_design leaves with a slew or capacitance violation
# (it could not buffer some streamer nets that detour round the upper
# vector memories, up to 4 ns of slew) get a sg13g2_buf_8 beside them.
proc ::eco_buffer_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set drivers {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [::eco_find_pin $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set key [get_full_name $net]
      if {![dict exists $drivers $key]} { dict set drivers $key $driver }
    }
  }
  close $file
  set count 0
  dict for {key driver} $drivers {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name eco_drive -net_name eco_drive_net
    incr count
  }
  return $count
}
utl::info FLW 99 "[::eco_buffer_violators $::env(REPORTS_DIR)/eco_violators.rpt] drivers buffered for slew or capacitance"
::eco_legalise $block $before
repair_timing_helper -setup
repair_timing_helper -hold

# A gate that the repair put on a port or tile output net, and a macro pin
# that it moved to a new net, gets a diode of its own.
source $::env(FLOW_COMMON)/diodes.tcl
utl::info FLW 76 "[::place_diodes $block eco_antenna 50.0] antenna diodes added"
::eco_legalise $block $before
::eco_connect $block

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# SRAM grid stripes over the pin edges
# ----------------------------------------------------------------------------

# The detailed route's hook (flow/top/route_layers.tcl) removes these
# stripes. A base route built before that hook had them, so the full round
# looks again before its own routing.
source $::env(TOP_FLOW)/edge_stripes.tcl
if {$::eco_mode eq "full"} {
  utl::info FLW 84 "[::remove_edge_stripes $block] SRAM grid stripes over SRAM edges removed"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net on a cell that is new, resized or moved loses its wires and is
# routed again.
set after [::eco_state $block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net $touched {
  dict set changed [$net getName] $net
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 93 "$rerouted nets routed again"
global_route -end_incremental

source $::env(TOP_FLOW)/route_layers.tcl
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Nets that the router leaves with a violation lose their wires and are
# routed again from a new global route.
proc ::eco_violating_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
      }
    }
  }
  close $file
  return $names
}
for {set round 0} {$round < 2} {incr round} {
  set names [::eco_violating_nets $drc_report]
  if {![llength $names]} break
  utl::info FLW 96 "routing again: $names"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# Antenna repair, as the stock step does it after routing
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}

# Nets that repair_antennas leaves over the limit (one net at 460 on Metal3
# in run rebuild-8, whose violation moved from pin to pin over three rounds)
# get a diode beside every gate on them, and are routed again.
proc ::antenna_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s*(\S+)} $line - name] && $name ni $names} { lappend names $name }
  }
  close $file
  return $names
}
proc ::diode_every_gate {block net prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set placed 0
  set index 0
  foreach pin [$net getITerms] {
    set cell [[$pin getInst] getMaster]
    if {[$pin isOutputSignal] || [$cell isBlock] || [$cell getName] eq "sg13g2_antennanp"} continue
    set distance [::diode_distance $pin]
    if {$distance >= 0 && $distance <= 5.0} continue
    while {[$block findInst "${prefix}_$index"] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    lassign [::diode_point $pin] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  return $placed
}
set antenna_report $::env(REPORTS_DIR)/eco_antennas.log
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $antenna_report
  set names [::antenna_nets $antenna_report]
  if {![llength $names]} break
  set routed [::eco_state $block]
  global_route -start_incremental
  set placed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 57 "antenna net $name not found" }
    incr placed [::diode_every_gate $block $net eco_gate_antenna]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  ::eco_legalise $block $routed
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  utl::info FLW 83 "antenna nets [join $names]: $placed diodes beside their gates"
}
check_antennas -report_file $antenna_report

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 97 "placement check failed before fill: $message"
}
filler_placement $::env(FILL_CELLS)
::eco_connect $block
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
