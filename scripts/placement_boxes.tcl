# ============================================================================
# placement_boxes.tcl
# Cell boxes of a placed database, grouped by unit
# ============================================================================
#
# openroad -exit scripts/placement_boxes.tcl, with PICTURE_DB and
# PICTURE_BOXES in the environment. Each line holds a group and a box in um:
# the first level of the instance's hierarchy, or the name's leading word for
# cells that the flow added (clock tree, hold, port buffers).

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set flow_cell {^(clk[a-z]+|hold|place|input|output|fanout|rebuffer|delaybuf|split|wire)}
  if {![regexp $flow_cell $name -> group]} {
    if {[string first / $name] > 0} {
      set group [lindex [split [string map {\\ {}} [lindex [split $name /] 0]] .] 0]
    } else {
      regexp {^[a-z]+} $name group
    }
  }
  set box [$inst getBBox]
  puts $out "$group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
