# ============================================================================
# floorplan_bad_top.tcl
# Placed top with four floorplan and scan faults
# ============================================================================

# Writes a copy of the database for top-check-floorplan-selftest with
# u_vector1 mirrored like its partner below it, cand_tdata[0] moved 10.08 um
# west off the column's face to the notch, and u_tile3 moved 5.04 um east,
# which widens its channel to 15.12 um. The chain order is copied with the
# first two flip-flops of chain 0 swapped.
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

set sram [$block findInst u_vector1/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {cand_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shift [ord::microns_to_dbu 10.08]
odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] \
  [expr {[$box xMax] - $shift}] [$box yMax]
odb::dbBox_destroy $box

set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [ord::microns_to_dbu 5.04]}] $y
$tile setPlacementStatus FIRM

write_db $::env(CASE_DB_OUT)

set in  [open $::env(CASE_CHAINS_IN)]
set out [open $::env(CASE_CHAINS_OUT) w]
while {[gets $in line] >= 0} {
  set names [lassign $line scan_in scan_out count]
  if {$scan_in eq {scan_in[0]}} {
    set names [list [lindex $names 1] [lindex $names 0] {*}[lrange $names 2 end]]
  }
  puts $out "$scan_in $scan_out $count $names"
}
close $in
close $out
