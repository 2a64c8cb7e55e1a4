# ============================================================================
# place_post.tcl
# Scan chains of the top stitched by placement
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl
source $::env(TOP_FLOW)/targets.tcl

namespace eval ::scan {}

# Clock port and edge of a flip-flop: the clock pin's net is followed back
# through buffers, inverters and clock gates to a port. Returns the port's
# name and the number of inversions on the way.
proc ::scan::source_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      utl::error FLW 60 "clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      utl::error FLW 61 "clock of [$inst getName] passes $master ([$cell getName])"
    }
  }
  utl::error FLW 62 "clock of [$inst getName] is over 32 cells deep"
}

# ----------------------------------------------------------------------------
# Flip-flops by clock and edge
# ----------------------------------------------------------------------------

# Chain 3 starts with the falling-edge SRAM input registers and ends with
# rising-edge ones, so that the edge changes once and the chain's output
# launches on the rising edge like the others. Chains 0 to 2 take the other
# rising-edge flip-flops of clk, and the flip-flops of pclk end chain 2, so
# that chain crosses from clk to pclk once. No chain ends on a
# synchroniser's first stage.
set rising  {}
set falling {}
set apb     {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set scan 0
  foreach pattern $targets(scan_cells) {
    if {[string match $pattern $master]} { set scan 1 }
  }
  if {!$scan} {
    continue
  }
  lassign [::scan::source_of $inst] port inversions
  if {$port eq "clk" && $inversions % 2 == 0} {
    lappend rising $inst
  } elseif {$port eq "clk"} {
    lappend falling $inst
  } elseif {$port eq "pclk" && $inversions % 2 == 0} {
    lappend apb $inst
  } else {
    utl::error FLW 63 "[$inst getName] is clocked from $port with $inversions inversions"
  }
}
utl::info FLW 64 "[llength $rising] rising clk, [llength $falling] falling clk, [llength $apb] pclk flip-flops"

set total [expr {[llength $rising] + [llength $falling] + [llength $apb]}]
set size  [expr {($total + 3) / 4}]
if {[llength $falling] > $size} {
  utl::error FLW 66 "[llength $falling] falling-edge flip-flops do not fit one chain of $size"
}

# Rising-edge flip-flops nearest the falling chain's end complete chain 3
set falling_order [scan_serpentine $falling 60.0]
set last [[lindex $falling_order end] getBBox]
set by_distance [lsort -command [list apply {{box a b} {
  set da [expr {abs([[$a getBBox] xMin] - [$box xMin]) + abs([[$a getBBox] yMin] - [$box yMin])}]
  set db [expr {abs([[$b getBBox] xMin] - [$box xMin]) + abs([[$b getBBox] yMin] - [$box yMin])}]
  expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
}} $last] $rising]
set extra [expr {$size - [llength $falling]}]
set chain3_rising [lrange $by_distance 0 [expr {$extra - 1}]]
set rising [lrange $by_distance $extra end]

# The other rising flip-flops are split by height into three parts; chain 2
# also takes the pclk flip-flops, so its clk part is the shorter.
set by_height [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $rising]
set parts [list [lrange $by_height 0 [expr {$size - 1}]] \
                [lrange $by_height $size [expr {2 * $size - 1}]] \
                [lrange $by_height [expr {2 * $size}] end]]

# A synchroniser's first stage is never the last of a chain.
proc ::scan::end_clear {order} {
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set index [llength $order]
    while {$index > 0 && [string match *stage1* [[lindex $order [incr index -1]] getName]]} {}
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

set out [open $::env(RESULTS_DIR)/mvpp.chains w]
for {set chain 0} {$chain < 3} {incr chain} {
  set order [scan_serpentine [lindex $parts $chain] 60.0]
  if {$chain == 2} {
    set order [concat $order [scan_serpentine $apb 60.0]]
  }
  set order [::scan::end_clear $order]
  scan_connect [lindex $targets(scan_in) $chain] [lindex $targets(scan_out) $chain] \
    $targets(scan_enable) $order $out
  utl::info FLW 65 "chain $chain: [llength $order] flip-flops"
}
set order [::scan::end_clear [concat $falling_order [scan_serpentine $chain3_rising 60.0]]]
scan_connect [lindex $targets(scan_in) 3] [lindex $targets(scan_out) 3] \
  $targets(scan_enable) $order $out
utl::info FLW 65 "chain 3: [llength $order] flip-flops"
close $out

# ----------------------------------------------------------------------------
# Port buffers of the chains
# ----------------------------------------------------------------------------

# The stitching joins scan ports straight to flip-flops, past the buffers
# that the floorplan gave every other port. Each gets a buffer beside its
# pin.
estimate_parasitics -placement
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc ::scan::beside_pin {bterm core} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 4000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set added 0
foreach port $targets(scan_in) {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered || [llength [$net getITerms]] == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [::scan::beside_pin $bterm $core] -buffer_name port_input -net_name port_input_net
  incr added
}
foreach port $targets(scan_out) {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $port] \
    -location [::scan::beside_pin $bterm $core] -buffer_name port_output -net_name port_output_net
  incr added
}
utl::info FLW 67 "$added scan port buffers added"

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# Diodes for the macro pins and port loads (see route_pre.tcl) are placed
# now, so that legalisation makes room for them beside their pins.
source $::env(FLOW_COMMON)/diodes.tcl
utl::info FLW 78 "[::place_diodes $block pin_antenna 25.0 1] antenna diodes placed at the macro pins and port loads"
