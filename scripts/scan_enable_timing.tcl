# ============================================================================
# scan_enable_timing.tcl
# Arrival of scan_en at every scan enable pin
# ============================================================================
#
# Sourced by flat_timing.tcl when FLAT_SCAN_ENABLE is set, once both levels
# are linked flat with their parasitics and the shift SDC. FLAT_SCAN_ENABLE
# gives the window "EARLIEST LATEST" in ns after a rising edge of clk at its
# port within which the tester changes scan_en.

lassign $::env(FLAT_SCAN_ENABLE) window_early window_late
if {![string is double -strict $window_early] || ![string is double -strict $window_late]} {
  stop "FLAT_SCAN_ENABLE is '$::env(FLAT_SCAN_ENABLE)', not two times in ns"
}

# The shift SDC holds scan_en at 1. Here it is released and changes within
# the window, so that every path from it is timed against the next edges.
set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay -clock clk -max $window_late  $port
set_input_delay -clock clk -min $window_early $port
say [format "NOTE  scan_en changes %.3f to %.3f ns after a rising edge of clk" $window_early $window_late]

# A clock gate whose enable is tied low clocks its registers only while
# scan_en opens it, and the timer, which leaves the test enable out of the
# gate's state, sees no clock behind it. Its enable is set to 1 here, so that
# those registers are timed as they shift.
set opened 0
suppress_msg 1521
foreach pin [get_pins -hierarchical */GATE] {
  if {![$pin is_leaf] || [sta::pin_sim_logic_value $pin] ne "0"} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_slgcp_* $cell]} continue
  set_case_analysis 1 $pin
  incr opened
}
say "NOTE  $opened clock gates with their enable tied low opened"

# ----------------------------------------------------------------------------
# Scan enable pins
# ----------------------------------------------------------------------------

# Every SCE pin of a scan flip-flop or a clock gate, constants aside
set targets {}
set tied 0
foreach pin [get_pins -hierarchical */SCE] {
  if {![$pin is_leaf]} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  dict set targets [get_full_name $pin] 1
}
if {![dict size $targets]} { stop "no scan enable pin found" }

proc pin_kind {name} {
  set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if {[string match sg13g2_slgcp_* $cell]} { return gate }
  return flop
}

# ----------------------------------------------------------------------------
# Paths from scan_en
# ----------------------------------------------------------------------------

set reached {}
set other 0
foreach kind {max min} {
  set check [dict get {max setup min hold} $kind]
  set path_ends [find_timing_paths -from $port -path_delay $kind -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $path_ends]} { stop "no $check path from scan_en" }

  set worst {}
  foreach path_end $path_ends {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $targets $name]} {
      incr other
      continue
    }
    set level [level_of $name]
    set key [list $level [pin_kind $name]]
    set arrival [$path_end data_arrival_time]
    set slack   [$path_end slack]
    dict set reached $name 1
    if {![info exists count($kind,$key)]} {
      set count($kind,$key) 0
      set low($kind,$key) $arrival
      set high($kind,$key) $arrival
      set least($kind,$key) $slack
    }
    incr count($kind,$key)
    set low($kind,$key) [expr {min($low($kind,$key), $arrival)}]
    set high($kind,$key) [expr {max($high($kind,$key), $arrival)}]
    set least($kind,$key) [expr {min($least($kind,$key), $slack)}]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
  }
  if {![llength $worst]} { stop "no $check path from scan_en ends on a scan enable pin" }
  lassign $worst slack worst_pin($kind)
  verdict [expr {$slack >= 0}] "scan_en $check $corner" "[ns $slack] ns at $worst_pin($kind)"
}

# Path ends are freed by the next search, so only names are kept
set unreached {}
foreach name [dict keys $targets] {
  if {![dict exists $reached $name]} { lappend unreached $name }
}
set listing [open [file join $work $corner unreached.txt] w]
foreach name $unreached { puts $listing $name }
close $listing
verdict [expr {![llength $unreached]}] "scan_en reaches every scan enable pin" \
  "[dict size $reached] of [dict size $targets] pins, $tied tied, $other other endpoints[expr {[llength $unreached] ? ", not [lindex $unreached 0]" : ""}]"

# ----------------------------------------------------------------------------
# Arrivals by level and pin kind
# ----------------------------------------------------------------------------

# Arrival times count from the change of scan_en at its port, so the window
# offset is taken off again.
say ""
say [format "      %-8s %-5s %6s %10s %10s %10s %10s" level kind pins earliest latest "hold" "setup"]
foreach level [linsert $tiles 0 top] {
  foreach kind {flop gate} {
    set key [list $level $kind]
    if {![info exists count(max,$key)]} continue
    say [format "      %-8s %-5s %6d %10s %10s %10s %10s" $level $kind $count(max,$key) \
      [ns [expr {$low(min,$key) - $window_early * 1e-9}]] \
      [ns [expr {$high(max,$key) - $window_late * 1e-9}]] \
      [ns $least(min,$key)] [ns $least(max,$key)]]
  }
}

foreach kind {max min} {
  puts $report_channel "\nWorst [dict get {max setup min hold} $kind] path from scan_en\n"
  close $report_channel
  report_checks -path_delay $kind -from $port -to [get_pins $worst_pin($kind)] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  set report_channel [open $report a]
}

say ""
say "SCAN ENABLE TIMING [expr {$failures ? "FAIL" : "PASS"}] $corner"
close $report_channel
exit [expr {$failures ? 1 : 0}]
