# ============================================================================
# diodes.tcl
# Antenna diodes beside macro inputs and port loads
# ============================================================================

# Wires that the level's own antenna check cannot see end on these pins: a
# top wire on a gate inside a tile or an SRAM, a tile's output on a long top
# net, and, for either level as a block of the chip, the chip's wire on a
# gate behind an input port. A tile-to-tile net has no row beside its pins,
# since the channels are blocked, so the tiles protect those from inside.
proc ::diode_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set port_driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port_driven 1 }
    }
    set top_driven $port_driven
    set tile_driven 0
    set tile_inputs {}
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} continue
      if {[$iterm isInputSignal]} {
        if {[$master getName] eq "mvpp_tile"} {
          lappend tile_inputs $iterm
        } elseif {[$master isBlock]} {
          lappend pins $iterm
        } else {
          lappend gates $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[$master getName] eq "mvpp_tile"} {
          set tile_driven 1
        } else {
          set top_driven 1
        }
      }
    }
    if {$top_driven} {
      lappend pins {*}$tile_inputs
    }
    if {$tile_driven || $port_driven} {
      lappend pins {*}$gates
    }

    # An input with no gate at this level: a feedthrough or an unused port
    if {$port_driven && [llength $gates] == 0 && [llength $tile_inputs] == 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend pins $bterm }
      }
    }
  }
  return $pins
}

# The point that a pin's diode must be near, in database units
proc ::diode_point {pin} {
  if {[odb::dbObject_getTypeName $pin] eq "dbBTerm"} {
    set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
  } elseif {[[[$pin getInst] getMaster] isBlock]} {
    set box [$pin getBBox]
  } else {
    set box [[$pin getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a pin to the nearest diffusion on its net, in um, or -1.
# A diode counts, and so does the output of a cell that drives the net (a
# tie cell or a buffer beside an SRAM pin does a diode's work).
proc ::diode_distance {pin} {
  lassign [::diode_point $pin] x y
  set best -1
  foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] ne "sg13g2_antennanp" &&
        ([$master isBlock] || ![$iterm isOutputSignal])} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# Nets that the clock tree builder will walk: it stops on a cell without an
# output, so their diodes wait until the tree is built.
proc ::clock_tree_nets {} {
  set nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set nets [$net getName] 1
  }
  return $nets
}

# Every pin without a diode or driver within reach gets one, placed over the pin
# (clamped into the core) for the legaliser to move to the nearest free site.
# Before the clock tree, clock and do-not-touch nets are left out. After it,
# a do-not-touch net (a clock line) takes its diode with the flag held off.
proc ::place_diodes {block prefix reach {before_tree 0}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set clock_nets [expr {$before_tree ? [::clock_tree_nets] : [dict create]}]
  set placed 0
  set index 0
  foreach pin [::diode_pins $block] {
    set net [$pin getNet]
    if {$before_tree && ([$net isDoNotTouch] || [dict exists $clock_nets [$net getName]])} continue
    set distance [::diode_distance $pin]
    if {$distance >= 0 && $distance <= $reach} continue
    while {[$block findInst "${prefix}_$index"] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    lassign [::diode_point $pin] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  return $placed
}
