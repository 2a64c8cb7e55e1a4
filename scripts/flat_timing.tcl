# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four tiles
# ============================================================================
#
# sta -no_init -exit scripts/flat_timing.tcl, one corner a session, with the
# corner (FLAT_CORNER), the folders of both levels, the top's SDC and a work
# folder in the environment, as tests/flat.mk sets them. Exits 1 when a bound
# is missed or a step can't run.

set corner     $::env(FLAT_CORNER)
set work       [file normalize $::env(FLAT_WORK)]
set skew_limit 0.7
set kit        $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Netlist and placement estimate of one level, in an openroad session
# ----------------------------------------------------------------------------

# The flat session below starts openroad on this file with FLAT_LEVEL_DB set,
# to write a level's netlist and, with FLAT_LEVEL_ESTIMATE set, a placement
# estimate of its parasitics.
if {[info exists ::env(FLAT_LEVEL_DB)]} {
  read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_db $::env(FLAT_LEVEL_DB)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
      if {[$master isBlock] && [file exists $sram]} { read_liberty $sram }
    }
  }

  if {[info exists ::env(FLAT_LEVEL_ESTIMATE)]} {
    # The flow's SDC beside the database marks the clock nets, which take the
    # clock wire values. Without it they are estimated as signal nets.
    set flow_sdc [file rootname $::env(FLAT_LEVEL_DB)].sdc
    if {[file exists $flow_sdc] && [catch {read_sdc $flow_sdc} message]} {
      puts "flat_timing: clock nets estimated as signal nets, $flow_sdc: $message"
    }

    # The estimate names a net's inner nodes NET:N, which the SPEF reader
    # takes for pin N of an instance where one has the net's name. Such nets
    # are renamed in this session only.
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
    }

    source $kit/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_LEVEL_ESTIMATE)
  }

  # Cells without a timing view (fill, decap) stay out of the netlist. The
  # antenna diodes stay in, because the extracted nets end on them.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] in {"" NULL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_LEVEL_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
set report   [file join $work $corner flat_timing.rpt]
file mkdir [file dirname $report]
set report_channel [open $report w]

proc say {line} {
  puts $line
  puts $::report_channel $line
  flush $::report_channel
}

proc verdict {passed item figure} {
  if {!$passed} { incr ::failures }
  say [format "%s  %-48s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc stop {message} {
  verdict 0 "flat timing $::corner" $message
  say "FLAT TIMING FAIL $::corner"
  exit 1
}

# Tile instance of a pin or instance name, or top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::tiles} { return $first }
  return top
}

# Leaf pins on the net of a pin, across the hierarchy
proc leaf_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf]} { lappend found $other }
  }
  $pins finish
  return $found
}

proc leaf_driver {pin} {
  foreach other [leaf_pins $pin] {
    if {[$other is_driver]} { return $other }
  }
  return ""
}

# Worst hold path through a set of pins, as {slack endpoint}, or empty where
# no path is timed
proc worst_hold_through {pins} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set worst [list $slack [get_full_name [$path_end pin]]]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# Each level is read from the newest of its sign-off layout (final.v with the
# corner's SPEF), the flow's 6_final.odb with 6_final.spef, and its 4_cts or
# 3_place database, so that a level being rebuilt is not timed from an older
# route. The flow's own 6_final.v leaves out the antenna diodes that its SPEF
# connects, so the netlist is written from 6_final.odb instead. A placed
# database gets the placement estimate.
proc level_inputs {level results signoff} {
  set choices {}
  set spef [lindex [lsort [glob -nocomplain [file join $signoff parasitics $::corner*.spef]]] 0]
  set netlist [file join $signoff layout final.v]
  if {$spef ne "" && [file exists $netlist]} {
    lappend choices [list [file mtime $netlist] layout $netlist $spef]
  }
  set db   [file join $results 6_final.odb]
  set spef [file join $results 6_final.spef]
  if {[file exists $db] && [file exists $spef]} {
    lappend choices [list [file mtime $db] flow $db $spef]
  }
  foreach stage {4_cts 3_place} {
    set db [file join $results $stage.odb]
    if {[file exists $db]} { lappend choices [list [file mtime $db] estimate $db ""] }
  }
  if {![llength $choices]} {
    stop "$level: no routed netlist with SPEF and no placed database in $results or $signoff"
  }
  lassign [lindex [lsort -integer -decreasing -index 0 $choices] 0] time kind source spef
  if {$kind eq "layout"} {
    return [list kind routed netlist $source spef $spef source $source]
  }

  # Written once a database, for both corners
  set folder  [file join $::work $kind]
  set netlist [file join $folder $level.v]
  if {$kind eq "estimate"} { set spef [file join $folder $level.spef] }
  set stale [expr {![file exists $netlist] || [file mtime $netlist] < $time}]
  if {$kind eq "estimate" && (![file exists $spef] || [file mtime $spef] < $time)} { set stale 1 }
  if {$stale} {
    file mkdir $folder
    file delete -force $netlist
    set log [file join $folder $level.log]
    set ::env(FLAT_LEVEL_DB) $source
    set ::env(FLAT_LEVEL_NETLIST) $netlist
    if {$kind eq "estimate"} {
      file delete -force $spef
      set ::env(FLAT_LEVEL_ESTIMATE) $spef
    }
    set failed [catch {exec openroad -no_init -threads 4 -exit [info script] >& $log}]
    unset -nocomplain ::env(FLAT_LEVEL_DB) ::env(FLAT_LEVEL_ESTIMATE)
    if {$failed || ![file exists $netlist] || ![file exists $spef]} {
      stop "$level: writing the netlist from $source failed, see $log"
    }
  }
  return [list kind [dict get {flow routed estimate estimate} $kind] netlist $netlist spef $spef source $source]
}

set inputs(top)  [level_inputs top  $::env(FLAT_TOP_RESULTS)  $::env(FLAT_TOP_SIGNOFF)]
set inputs(tile) [level_inputs tile $::env(FLAT_TILE_RESULTS) $::env(FLAT_TILE_SIGNOFF)]

say "flat timing, corner $corner"
foreach level {top tile} {
  set source [dict get $inputs($level) source]
  if {[dict get $inputs($level) kind] eq "routed"} {
    say [format "NOTE  %-4s parasitics from %s" $level [dict get $inputs($level) spef]]
  } else {
    say [format "NOTE  %-4s no SPEF, so placement estimate from %s (preliminary)" $level $source]
  }
  say [format "      %-4s netlist %s" $level [dict get $inputs($level) netlist]]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_name   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_$corner_name.lib

# SRAM views for every macro that the top instantiates
set top_text [read [set channel [open [dict get $inputs(top) netlist]]]]
close $channel
set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $top_text]]
foreach macro $macros {
  set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_name.lib
  if {![file exists $lib]} { stop "no Liberty for $macro at $corner: $lib" }
  read_liberty $lib
}
unset top_text

# The tile is linked as its netlist, so no abstract of it is read
read_verilog [dict get $inputs(tile) netlist]
read_verilog [dict get $inputs(top) netlist]
link_design mvpp

set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "mvpp_tile"} { lappend tiles [get_full_name $instance] }
}
set tiles [lsort $tiles]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  stop "the top holds tile instances {$tiles}, not u_tile0 to u_tile3"
}

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] in {"" NULL}} {
    lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $black_boxes]} {
  stop "[llength $black_boxes] instances have no timing view, such as [lindex $black_boxes 0]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef [dict get $::inputs(top) spef]
  foreach tile $::tiles {
    read_spef -path $tile [dict get $::inputs(tile) spef]
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC states constants at tile pins, which the tile's Liberty view
# has no function to pass on. Flat, those pins are hierarchical and the
# constants come through the tile's own cells, so the statements are set
# aside here and the values that the logic gives are compared with them.
rename set_case_analysis set_case_analysis_leaf
set stated_constants {}
proc set_case_analysis {value objects} {
  set leaf {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
      lappend ::stated_constants [list $object $value]
    } else {
      lappend leaf $object
    }
  }
  if {[llength $leaf]} { set_case_analysis_leaf $value $leaf }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename set_case_analysis {}
rename set_case_analysis_leaf set_case_analysis
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's mean arrivals leave each net's reduced model in place, which a
# load set after them would not reach, so the parasitics are read again.
read_parasitics

# A net that crosses a tile edge is annotated in pieces, one from each level,
# and the timer takes one piece for the whole net, so the wire of the other
# pieces is left out. That is mostly the short stretch between the edge and
# the first cell on the other side. Any other driver that lacks parasitics
# must drive nothing or a constant.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report_channel $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}

set missing {}
set crossing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
    continue
  }
  if {[string trim $line] eq ""} continue
  set pin [sta::find_pin [string trim $line]]
  if {$pin in {"" NULL}} {
    lappend missing "[string trim $line] (not found)"
    continue
  }
  set name [get_full_name $pin]

  # Loads, listed under their partially annotated driver
  if {[string match "  *" $line]} {
    if {$constant} continue
    if {$split} {
      incr crossing
    } else {
      lappend missing "$name (load of $driver)"
    }
    continue
  }

  set driver $name
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  set split 0
  foreach other [leaf_pins $pin] {
    if {[level_of [get_full_name $other]] ne [level_of $driver]} { set split 1 }
  }
  if {$section eq "whole" && !$constant && !$split} {
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load]} {
        lappend missing $name
        break
      }
    }
    $pins finish
  }
}
verdict [expr {![llength $missing]}] "parasitics" \
  "[llength $missing] loaded pins without, $crossing loads on nets split at a tile edge[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"

# The scan enable report takes the session over from here
if {[info exists ::env(FLAT_SCAN_ENABLE)]} {
  source [file join [file dirname [info script]] scan_enable_timing.tcl]
}

# Self-test only: FLAT_CLOCK_DELAY ("INSTANCE NS") gives the wire into one
# tile's clock line 0 a fixed delay
if {[info exists ::env(FLAT_CLOCK_DELAY)] && $::env(FLAT_CLOCK_DELAY) ne ""} {
  lassign $::env(FLAT_CLOCK_DELAY) instance delay
  set clock_pin [get_pins $instance/west_clock\[0\]]
  set driver [leaf_driver $clock_pin]
  foreach load [leaf_pins $clock_pin] {
    if {$load eq $driver || [level_of [get_full_name $load]] ne $instance} continue
    set_assigned_delay -net -from $driver -to $load $delay
    say "NOTE  self-test: clock wire to [get_full_name $load] set to $delay ns"
  }
}

# Constants at the tile pins
sta::worst_slack_cmd max
set mismatched {}
foreach entry $stated_constants {
  lassign $entry pin value
  set driver [leaf_driver $pin]
  set logic [expr {$driver eq "" ? "undriven" : [sta::pin_sim_logic_value $driver]}]
  if {$logic ne $value} { lappend mismatched "[get_full_name $pin] is $logic" }
}
verdict [expr {[llength $stated_constants] > 0 && ![llength $mismatched]}] "constants at tile pins" \
  "[llength $stated_constants] pins named by the SDC[expr {[llength $mismatched] ? ", [lindex $mismatched 0]" : ""}]"

# ----------------------------------------------------------------------------
# Worst setup and hold over all paths
# ----------------------------------------------------------------------------

foreach kind {max min} {
  set check [dict get {max setup min hold} $kind]
  set worst {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    if {![llength $worst] || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  if {![llength $worst]} { stop "no timed path for $check" }
  verdict [expr {[$worst slack] >= 0}] "$check $corner" \
    "[ns [$worst slack]] ns at [get_full_name [$worst pin]]"

  puts $report_channel "\nWorst $check path\n"
  close $report_channel
  report_checks -path_delay $kind -to [$worst pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  set report_channel [open $report a]
}

# ----------------------------------------------------------------------------
# Hold on the links between the levels
# ----------------------------------------------------------------------------

# A link is a bus of a tile's pins whose driver and loads sit in different
# levels, and it is named by the receiving side. Clock lines and constants
# carry no data. In the functional mode scan_en holds every scan flip-flop on
# its functional input, so the chain ports have no timed path and are left to
# the shift mode.
if {$corner eq "fast"} {
  set links {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set bus [regsub {\[\d+\]$} [get_name $pin] ""]
      if {[string match *scan_* $bus]} continue
      set driver [leaf_driver $pin]
      if {$driver eq "" || [sta::is_clock $driver]} continue
      if {[sta::pin_sim_logic_value $driver] in {0 1}} continue
      set from [level_of [get_full_name $driver]]
      if {[get_property $pin direction] eq "input"} {
        if {$from eq $tile} continue
        dict lappend links [list $from $tile $bus] $pin
      } else {
        foreach load [leaf_pins $pin] {
          if {$load ne $driver && [level_of [get_full_name $load]] eq "top"} {
            dict lappend links [list $tile top $bus] $pin
            break
          }
        }
      }
    }
  }
  if {![dict size $links]} { stop "no link found between the levels" }

  # West to east, each pair of neighbours with both directions together
  set position [dict create top 0]
  foreach tile $tiles { dict set position $tile [expr {[dict size $position]}] }
  set ordered {}
  foreach link [dict keys $links] {
    lassign $link from to bus
    set west [expr {min([dict get $position $from], [dict get $position $to])}]
    lappend ordered [list $west [dict get $position $from] $bus $link]
  }

  say ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]] {
    set link [lindex $entry 3]
    lassign $link from to bus
    set pins [dict get $links $link]
    set item [format "link hold  %-7s -> %-7s  %-17s" $from $to $bus]
    set worst [worst_hold_through $pins]
    if {![llength $worst]} {
      verdict 0 $item "no timed path through [llength $pins] pins"
      continue
    }
    lassign $worst slack endpoint
    verdict [expr {$slack >= 0}] $item "[ns $slack] ns at $endpoint"
  }
}

# ----------------------------------------------------------------------------
# Skew across the core registers
# ----------------------------------------------------------------------------

# The arrival of each register's active edge of clk, midway between its early
# and late latency, as the mean arrival of the SDC's port budgets counts it.
# Clock gates are no sinks. The derates are left out this way, because the
# link hold above carries them.
source /opt/signoff/sdc.tcl
set arrivals [::clock_arrival::latencies $macros]
if {![dict exists $arrivals clk]} { stop "clk reaches no register" }

set levels [linsert $tiles 0 top]
foreach level $levels { set times($level) {} }
set all {}
dict for {pin corners} [dict get $arrivals clk] {
  set time [lindex [dict values $corners] 0]
  lappend times([level_of [get_full_name $pin]]) $time
  lappend all [list $time [get_full_name $pin]]
}
set all [lsort -real -index 0 $all]
set listing [open [file join $work $corner arrivals.txt] w]
foreach entry $all {
  puts $listing [format "%.4f %s" [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
}
close $listing
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]

say ""
verdict [expr {$skew <= $skew_limit * 1e-9}] "skew $corner" \
  "[ns $skew] ns (limit $skew_limit) from $earliest_pin to $latest_pin"

say ""
say [format "      %-8s %9s %9s %9s %9s %9s" level registers earliest mean latest spread]
foreach level $levels {
  set values $times($level)
  if {![llength $values]} { stop "no register of clk in $level" }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  say [format "      %-8s %9d %9s %9s %9s %9s" $level [llength $values] \
    [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
}

say ""
say "FLAT TIMING [expr {$failures ? "FAIL" : "PASS"}] $corner"
close $report_channel
exit [expr {$failures ? 1 : 0}]
