# ============================================================================
# crossing_jog.tcl
# Routed top with a jog and a via in channels
# ============================================================================

# Redraws two tile-to-tile nets of channel 0 between their pins: the reset
# link with a Metal3 jog of one track, and bit 21 of the east exchange
# through Metal4 on two vias. The database is written for
# top-crossings-selftest.
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set tech  [$block getTech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $metal3 && [$via getTopLayer] eq $metal4} { set via34 $via }
}

set east_edge [[[$block findInst u_tile0] getBBox] xMax]
set west_edge [[[$block findInst u_tile1] getBBox] xMin]
set quarter [expr {($west_edge - $east_edge) / 4}]
set x1 [expr {$east_edge + $quarter}]
set x2 [expr {$west_edge - $quarter}]

# A net's height is taken from its own crossing.
proc crossing_height {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} { return [lindex [$decoder getPoint] 1] }
    if {$op == $::odb::dbWireDecoder_POINT_EXT} { return [lindex [$decoder getPoint_ext] 1] }
  }
  error "[$net getName] has no routed point"
}

set encoder [odb::dbWireEncoder]

# Jog
set net [[[$block findInst u_tile0] findITerm east_reset_n] getNet]
set y [crossing_height $net]
set step [ord::microns_to_dbu 0.84]
$encoder begin [$net getWire]
$encoder newPath $metal3 ROUTED
$encoder addPoint $east_edge $y
$encoder addPoint $x1 $y
$encoder addPoint $x1 [expr {$y + $step}]
$encoder addPoint $x2 [expr {$y + $step}]
$encoder addPoint $x2 $y
$encoder addPoint $west_edge $y
$encoder end
puts "crossing_jog: [$net getName] jogs at y = [ord::dbu_to_microns $y] um"

# Vias
set net [[[$block findInst u_tile0] findITerm {east_exchange_out[21]}] getNet]
set y [crossing_height $net]
$encoder begin [$net getWire]
$encoder newPath $metal3 ROUTED
$encoder addPoint $east_edge $y
$encoder addPoint $x1 $y
$encoder addTechVia $via34
$encoder addPoint $x2 $y
$encoder addTechVia $via34
$encoder addPoint $west_edge $y
$encoder end
puts "crossing_jog: [$net getName] takes Metal4 through [$via34 getName]"

write_db $::env(CASE_DB_OUT)
