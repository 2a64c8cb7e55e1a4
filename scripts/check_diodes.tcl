# ============================================================================
# check_diodes.tcl
# Antenna diodes beside macro inputs and port loads
# ============================================================================

source flow/common/diodes.tcl

read_db $::env(DIODE_CHECK_DB)
set block [ord::get_db_block]
set reach $::env(DIODE_REACH)

proc pin_name {pin} {
  if {[odb::dbObject_getTypeName $pin] eq "dbBTerm"} {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc pin_class {pin} {
  if {[odb::dbObject_getTypeName $pin] eq "dbBTerm"} {
    return "feedthrough input"
  }
  set master [[$pin getInst] getMaster]
  if {[$master getName] eq "mvpp_tile"} {
    return "tile input"
  } elseif {[$master isBlock]} {
    return "SRAM input"
  }
  return "gate"
}

# Self-test: every diode on the nets of the first pins that a diode alone
# protects is removed. A pin beside its net's driver keeps that protection.
proc driven_by_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
set removed 0
if {[info exists ::env(DIODE_CHECK_REMOVE)]} {
  set chosen {}
  foreach pin [::diode_pins $block] {
    if {[llength $chosen] == $::env(DIODE_CHECK_REMOVE)} break
    if {![driven_by_cell [$pin getNet]]} { lappend chosen $pin }
  }
  foreach pin $chosen {
    foreach iterm [[$pin getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "NOTE  self-test: $removed diodes removed"
}

# ----------------------------------------------------------------------------
# Distance from each pin to its nearest diode
# ----------------------------------------------------------------------------

set pins [::diode_pins $block]
set counts [dict create]
set farthest 0.0
set farthest_pin ""
set missing 0
foreach pin $pins {
  dict incr counts [pin_class $pin]
  set distance [::diode_distance $pin]
  if {$distance < 0} {
    puts "FAIL  [pin_name $pin] ([pin_class $pin]) has no diode on net [[$pin getNet] getName]"
    incr missing
  } elseif {$distance > $reach} {
    puts [format "FAIL  %s (%s): nearest diode %.2f um away, over %.2f um" \
      [pin_name $pin] [pin_class $pin] $distance $reach]
    incr missing
  } elseif {$distance > $farthest} {
    set farthest $distance
    set farthest_pin [pin_name $pin]
  }
}

dict for {class count} $counts {
  puts [format "NOTE  %-18s %6d pins" $class $count]
}
puts [format "NOTE  farthest diode within reach: %.2f um, at %s" $farthest $farthest_pin]

set design [$block getName]
if {[llength $pins] == 0} {
  puts "FAIL  no pin of $design needs a diode, so the database cannot be the design's"
  puts "DIODE CHECK FAIL $design"
  exit 1
}
if {$missing > 0} {
  puts "FAIL  $missing of [llength $pins] pins without a diode within $reach um"
  puts "DIODE CHECK FAIL $design"
  exit 1
}
puts "PASS  [llength $pins] pins, each with a diode within $reach um"
puts "DIODE CHECK PASS $design"
