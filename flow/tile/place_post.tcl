# ============================================================================
# place_post.tcl
# Edge registers released and scan chains stitched
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl
source $::env(TILE_FLOW)/targets.tcl

# The forwarding registers were fixed for global placement only. Released,
# they stay where they are unless sizing or legalisation needs the room.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 52 "$released forwarding registers released"

# 30 um stripes balance the step along a stripe against the swing across
# it at this tile's flip-flop density.
scan_stitch $targets(scan_in) $targets(scan_out) west_scan_enable \
  $targets(scan_cells) 30.0 $::env(RESULTS_DIR)/mvpp_tile.chains

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports leaves out the scan feedthroughs, which join two ports with no
# cell between, the scan mode input, which is under case analysis, and the
# chain output that the stitching has just tied to a flip-flop. Each data
# input that reaches no buffer gets one at its pin, and so does each output
# that is driven by neither a buffer nor a tie cell.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# The resizer refuses to insert buffers (EST-0104) until the parasitics
# follow the nets that the stitching has just changed.
estimate_parasitics -placement

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A point inside the core beside the pin, for the legaliser to start from
proc beside_pin {bterm} {
  upvar core core
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 4000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The clock input is left to the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [expr {[llength [$net getBTerms]] - 1}]
  set buffered 0
  foreach iterm [$net getITerms] {
    incr loads
    if {[is_buffer [$iterm getInst]]} { set buffered 1 }
  }
  if {$loads == 0 || $buffered} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [beside_pin $bterm] -buffer_name port_input -net_name port_input_net
  incr added
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [is_buffer $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
    -location [beside_pin $bterm] -buffer_name port_output -net_name port_output_net
  incr added
}
utl::info FLW 53 "$added port buffers added"

# A net that reaches an output pin takes that pin's name, as buffer_ports
# leaves it, so that the netlist needs no assignment for it.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[string match port_*_net* [$net getName]] && [$block findNet [$bterm getName]] eq "NULL"} {
    $net rename [$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# The top's wire to an input pin can run the length of the tile row, and the
# tile's own check never sees it. Every gate on an input net gets a diode
# beside it, placed now so that legalisation makes room for it among the
# port buffers along the west edge.
source $::env(FLOW_COMMON)/diodes.tcl
utl::info FLW 75 "[::place_diodes $block input_antenna 10.0 1] antenna diodes placed on the input nets"
