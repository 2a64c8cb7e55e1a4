# ============================================================================
# check_crossings.tcl
# Straight channel crossings of the tile-to-tile nets
# ============================================================================
#
# openroad -exit scripts/check_crossings.tcl, with CROSSINGS_TARGETS (the
# top's targets file) and CROSSINGS_DB (a routed database) in the
# environment. Exits 1 on any miss, and on anything that keeps a check from
# running.

set failures 0

proc verdict {name misses figure} {
  global failures
  if {[llength $misses] == 0} {
    puts [format "PASS  %-10s %s" $name $figure]
    return
  }
  incr failures
  puts [format "FAIL  %-10s %s" $name $figure]
  foreach miss [lrange $misses 0 19] { puts "      $miss" }
  if {[llength $misses] > 20} { puts "      ... [expr {[llength $misses] - 20}] more" }
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Shapes of a routed wire, as lists of
#   wire  layer x0 y0 x1 y1   (centre line of a segment)
#   via   bottom top x y
#   patch layer x y x y
# A path that starts at a junction starts at the point of that id.
proc wire_shapes {wire} {
  set shapes {}
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                           $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$previous ne "" && $previous ne $point} {
        lappend shapes [list wire $layer {*}$previous {*}$point]
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top    [[$via getTopLayer] getName]
      lappend shapes [list via $bottom $top {*}$previous]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # getRect takes its results by reference, which Tcl cannot pass, so a
      # patch stands at the point that it is drawn from.
      lappend shapes [list patch $layer {*}$previous {*}$previous]
    }
  }
  return $shapes
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  foreach name {CROSSINGS_TARGETS CROSSINGS_DB} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  if {![file readable $::env(CROSSINGS_DB)]} {
    error "no database at $::env(CROSSINGS_DB)"
  }
  source $::env(CROSSINGS_TARGETS)
  read_db $::env(CROSSINGS_DB)
  set block [ord::get_db_block]
  set tech  [$block getTech]
  puts "check_crossings: $targets(design) in $::env(CROSSINGS_DB)"
  if {[$block getName] ne $targets(design)} {
    error "database holds [$block getName], not $targets(design)"
  }

  # --------------------------------------------------------------------------
  # Channels
  # --------------------------------------------------------------------------

  # Channel k lies between tile k's east edge and tile k+1's west edge, over
  # the full height of the tiles.
  set misses {}
  set tiles {}
  foreach name $targets(tile_row) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$name is missing" }
    lappend tiles $inst
  }
  set channels {}
  set widths {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [$west_box xMax]
    set x1 [$east_box xMin]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      lappend misses "[$east getName] is not level with [$west getName]"
    }
    set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
    lappend widths [format %.2f $width]
    if {$width <= 0 || $width > $targets(channel_max)} {
      lappend misses [format "%s to %s is %.2f um" [$west getName] [$east getName] $width]
    }
    lappend channels [list $x0 [$west_box yMin] $x1 [$west_box yMax]]
  }
  verdict channels $misses "[join $widths {, }] um, at most $targets(channel_max) um"

  # --------------------------------------------------------------------------
  # Tile-to-tile nets
  # --------------------------------------------------------------------------

  # A net on tile pins alone is a link, and must join exactly two pins on
  # neighbouring tiles.
  set misses {}
  set links {}
  set per_channel [lrepeat [llength $channels] 0]
  foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] < 2 || [llength [$net getBTerms]] > 0} continue
    set on_tiles [lmap pin $pins { lsearch -exact $tiles [$pin getInst] }]
    if {-1 in $on_tiles} continue
    set name [$net getName]
    set order [lsort -integer -unique $on_tiles]
    if {[llength $pins] != 2 || [llength $order] != 2 || [lindex $order 1] - [lindex $order 0] != 1} {
      lappend misses "$name joins [join [lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }] {, }]"
      continue
    }
    set channel [lindex $order 0]
    lappend links [list $net $channel]
    lset per_channel $channel [expr {[lindex $per_channel $channel] + 1}]
  }
  if {[llength $links] == 0} {
    lappend misses "no tile-to-tile net found"
  }
  verdict links $misses "[llength $links] tile-to-tile nets, [join $per_channel { + }] by channel"

  # --------------------------------------------------------------------------
  # Straight crossings
  # --------------------------------------------------------------------------

  # Inside its channel a link has one layer, one height, no via and no
  # patch, and its segments cover the channel from edge to edge.
  set misses {}
  set straight 0
  set layers [dict create]
  foreach link $links {
    lassign $link net channel
    lassign [lindex $channels $channel] x0 y0 x1 y1
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      lappend misses "$name is not routed"
      continue
    }
    set faults {}
    set crossing_layers {}
    set heights {}
    set spans {}
    foreach shape [wire_shapes [$net getWire]] {
      set kind [lindex $shape 0]
      if {$kind eq "via"} {
        lassign $shape kind bottom top x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend faults "a via $bottom to $top at ([um $x], [um $y])"
        }
        continue
      }
      lassign $shape kind layer sx0 sy0 sx1 sy1
      set left  [expr {min($sx0, $sx1)}]
      set right [expr {max($sx0, $sx1)}]
      set low   [expr {min($sy0, $sy1)}]
      set high  [expr {max($sy0, $sy1)}]
      # A horizontal segment that ends at a tile's edge stays out of the
      # channel, but a vertical one on the edge has half its width inside.
      if {$high < $y0 || $low > $y1 || $right < $x0 || $left > $x1} continue
      if {$kind eq "wire" && $low == $high && ($right == $x0 || $left == $x1)} continue
      if {$kind eq "patch"} {
        lappend faults "a patch on $layer at ([um $left], [um $low])"
        continue
      }
      if {$low != $high} {
        lappend faults "a jog on $layer at x = [um $left] from y = [um $low] to [um $high]"
        continue
      }
      if {$layer ni $crossing_layers} { lappend crossing_layers $layer }
      if {$low ni $heights} { lappend heights $low }
      lappend spans [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
    }
    if {[llength $crossing_layers] > 1} {
      lappend faults "wires on [join $crossing_layers { and }]"
    }
    if {[llength $heights] > 1} {
      lappend faults "a jog between y = [join [lmap y $heights { um $y }] { and }]"
    }
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} break
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $x1} {
      lappend faults "no straight wire from [um $x0] to [um $x1]"
    }
    if {[info exists targets(crossing_layer)] && [llength $crossing_layers] == 1 &&
        $crossing_layers ne $targets(crossing_layer)} {
      lappend faults "crosses on $crossing_layers, not $targets(crossing_layer)"
    }
    if {[llength $faults]} {
      lappend misses "$name in channel $channel: [join $faults {, }]"
    } else {
      incr straight
      dict incr layers $crossing_layers
    }
  }
  if {[llength $links] == 0} {
    lappend misses "no tile-to-tile net to judge"
  }
  set figure "$straight of [llength $links] cross on one layer with no via or jog"
  if {[dict size $layers]} {
    append figure " ([join [lmap {layer count} $layers { string cat "$count on $layer" }] {, }])"
  }
  verdict straight $misses $figure

  # --------------------------------------------------------------------------
  # Layers of the top's signal wiring
  # --------------------------------------------------------------------------

  # Wires and patches stay within routing_layers. A via may reach down to
  # Metal1 only for a cell's pin.
  set misses {}
  lassign $targets(routing_layers) lowest highest
  set low_level  [[$tech findLayer $lowest] getRoutingLevel]
  set high_level [[$tech findLayer $highest] getRoutingLevel]
  set used [dict create]
  set routed 0
  set pin_vias 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed
    set outside {}
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        set layer [lindex $shape 2]
        set level [[$tech findLayer [lindex $shape 1]] getRoutingLevel]
        if {$level < $low_level - 1} { lappend outside "a via from [lindex $shape 1]" }
        if {$level < $low_level} { incr pin_vias }
      } else {
        set layer [lindex $shape 1]
      }
      dict incr used $layer
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        lappend outside "[lindex $shape 0] on $layer"
      }
    }
    if {[llength $outside]} {
      lappend misses "[$net getName]: [join [lsort -unique $outside] {, }]"
    }
  }
  if {$routed == 0} {
    lappend misses "no routed signal net"
  }
  set levels [lmap layer [dict keys $used] { list [[$tech findLayer $layer] getRoutingLevel] $layer }]
  set names [lmap entry [lsort -integer -index 0 $levels] { lindex $entry 1 }]
  verdict layers $misses "$routed signal nets on [join $names {, }] and $pin_vias pin vias from below $lowest"

} message]} {
  puts "FAIL  check could not run: $message"
  puts "CROSSINGS FAIL"
  exit 1
}

puts [expr {$failures ? "CROSSINGS FAIL" : "CROSSINGS PASS"}]
exit [expr {$failures ? 1 : 0}]
