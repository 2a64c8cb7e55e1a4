# ============================================================================
# check_floorplan.tcl
# Holds a placed level to its floorplan and scan targets
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_TARGETS (a targets
# file such as flow/tile/targets.tcl), CHECK_DB (a placed database) and the
# flow's settings (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER) in the environment.
# CHECK_CHAINS names the stitched chain order where it does not lie beside
# the database.
# Exits 1 on any miss, and on anything that keeps a check from running.

set failures 0

proc verdict {name misses {figure ""}} {
  global failures
  if {[llength $misses] == 0} {
    puts [format "PASS  %-14s %s" $name $figure]
    return
  }
  incr failures
  puts [format "FAIL  %-14s %s" $name $figure]
  foreach miss [lrange $misses 0 9] { puts "      $miss" }
  if {[llength $misses] > 10} { puts "      ... [expr {[llength $misses] - 10}] more" }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Buffers and delay cells that may stand on a scan path
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Input port that drives a net through buffers, or an empty string
proc source_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
}

# Scan data pins and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

if {[catch {

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------

  foreach name {CHECK_TARGETS CHECK_DB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  source $::env(CHECK_TARGETS)
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  puts "check_floorplan: $targets(design) in $::env(CHECK_DB)"
  if {[$block getName] ne $targets(design)} {
    error "database holds [$block getName], not $targets(design)"
  }

  # --------------------------------------------------------------------------
  # Placement and utilization
  # --------------------------------------------------------------------------

  set misses {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} continue
    if {![$inst isPlaced]} { lappend misses "[$inst getName] is not placed"; continue }
    # Centres, because a database from global placement may still let
    # cells overhang the core by part of their width.
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
      lappend misses "[$inst getName] lies outside the core"
    }
    lappend cells [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
  verdict placement $misses "[llength $cells] cells"

  # Taps, the tree and repair fill the core up to detailed routing, so the
  # lower bound is held on a routed database only.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  foreach region $targets(regions) {
    if {$region eq "core"} {
      set name core
      set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    } else {
      set name [lindex $region 0]
      set area [lmap value [lrange $region 1 4] { ord::microns_to_dbu $value }]
    }
    lassign $area x0 y0 x1 y1
    set used 0.0
    set macro_area 0.0
    foreach cell $cells {
      lassign $cell inst cx0 cy0 cx1 cy1 cell_area
      set x [expr {($cx0 + $cx1) / 2}]
      set y [expr {($cy0 + $cy1) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used [expr {$used + $cell_area}]
        if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $cell_area}] }
      }
    }
    set region_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set percent [expr {100.0 * $used / $region_area}]
    set misses {}
    # The upper bound is open: 52.5% no longer rounds to 52%.
    if {$percent >= $targets(utilization_max)} {
      lappend misses [format "%.2f%% is not under %.1f%%" $percent $targets(utilization_max)]
    }
    if {$routed && $percent < $targets(utilization_min)} {
      lappend misses [format "%.2f%% is under %.1f%%" $percent $targets(utilization_min)]
    }
    set figure [format "%.2f%% of %.0f um2" $percent $region_area]
    if {$macro_area > 0} {
      append figure [format ", macros %.1f%% and cells %.1f%%" [expr {100.0 * $macro_area / $region_area}] \
        [expr {100.0 * ($used - $macro_area) / $region_area}]]
    }
    if {!$routed} {
      append figure [format ", not routed, so the %.1f%% floor is not held" $targets(utilization_min)]
    }
    verdict "util $name" $misses $figure
  }

  # --------------------------------------------------------------------------
  # Keep-outs and macros
  # --------------------------------------------------------------------------

  set misses {}
  foreach keepout $targets(keepouts) {
    lassign [lmap value [lrange $keepout 1 4] { ord::microns_to_dbu $value }] x0 y0 x1 y1
    foreach cell $cells {
      lassign $cell inst cx0 cy0 cx1 cy1
      if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
        lappend misses "[$inst getName] overlaps keep-out [lindex $keepout 0]"
      }
    }
  }
  verdict keepouts $misses "[llength $targets(keepouts)] areas"

  # Where macro_orient_of is given, each macro has the orientation of the
  # first pattern that matches its name.
  set misses {}
  set macros 0
  set orient_of [expr {[info exists targets(macro_orient_of)] ? $targets(macro_orient_of) : {}}]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    dict incr found [[$inst getMaster] getName]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend misses "$name is not placed"
    }
    if {[$inst getOrient] ni $targets(macro_orients)} {
      lappend misses "$name is [$inst getOrient], not one of $targets(macro_orients)"
    }
    if {[llength $orient_of]} {
      set expected ""
      foreach {pattern orient} $orient_of {
        if {[string match $pattern $name]} { set expected $orient; break }
      }
      if {$expected eq ""} {
        lappend misses "$name matches no entry of macro_orient_of"
      } elseif {[$inst getOrient] ne $expected} {
        lappend misses "$name is [$inst getOrient], not $expected"
      }
    }
  }
  if {[info exists targets(macro_counts)]} {
    foreach {master count} $targets(macro_counts) {
      set placed [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$placed != $count} {
        lappend misses "$placed of $master, not $count"
      }
    }
    if {$macros != [tcl::mathop::+ {*}[dict values $targets(macro_counts)]]} {
      lappend misses "$macros macros, of types [lsort [dict keys $found]]"
    }
  }
  set kinds [lmap {master count} [lsort -stride 2 -index 0 $found] { format "%d %s" $count $master }]
  verdict macros $misses "$macros macros[expr {$macros ? " ([join $kinds {, }])" : ""}]"

  # West to east in the listed order, level, with channels no wider than
  # channel_max
  if {[info exists targets(tile_row)]} {
    set misses {}
    set channels {}
    set previous ""
    foreach name $targets(tile_row) {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend misses "$name is missing"
        set previous ""
        continue
      }
      set box [$inst getBBox]
      if {$previous ne ""} {
        lassign $previous previous_name west_box
        set gap [um [expr {[$box xMin] - [$west_box xMax]}]]
        lappend channels [format %.2f $gap]
        if {[$box yMin] != [$west_box yMin] || [$box yMax] != [$west_box yMax]} {
          lappend misses "$name is not level with $previous_name"
        }
        if {$gap < 0} {
          lappend misses "$name does not stand east of $previous_name"
        } elseif {$gap > $targets(channel_max)} {
          lappend misses [format "channel %s to %s is %.2f um, over %.2f um" \
            $previous_name $name $gap $targets(channel_max)]
        }
      }
      set previous [list $name $box]
    }
    verdict "tile row" $misses "channels [join $channels {, }] um"
  }

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  # An inner face, such as the column's face to the notch, is a line
  # x0 y0 x1 y1 in um that a pin box touches with one side.
  set faces {}
  foreach side $targets(pin_sides) {
    if {[info exists targets(face,$side)]} {
      lappend faces $side [lmap value $targets(face,$side) { ord::microns_to_dbu $value }]
    }
  }

  set pin_edges [expr {[info exists targets(pin_edges)] ? $targets(pin_edges) : {}}]
  set misses {}
  set supply_misses {}
  set signal_pins 0
  array set place {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend misses "$name has no pin"; continue }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne $targets(supply_layer)} {
            lappend supply_misses "$name has a pin on $layer"
          }
          continue
        }
        set side ""
        if {[$box xMin] == [$die xMin]} { set side west }
        if {[$box xMax] == [$die xMax]} { set side east }
        if {[$box yMin] == [$die yMin]} { set side south }
        if {[$box yMax] == [$die yMax]} { set side north }
        foreach {face line} $faces {
          lassign $line x0 y0 x1 y1
          if {$x0 == $x1 && ([$box xMin] == $x0 || [$box xMax] == $x0) &&
              [$box yMin] >= $y0 && [$box yMax] <= $y1} { set side $face }
          if {$y0 == $y1 && ([$box yMin] == $y0 || [$box yMax] == $y0) &&
              [$box xMin] >= $x0 && [$box xMax] <= $x1} { set side $face }
        }
        if {[llength $pin_edges]} {
          set expected ""
          foreach {pattern edge} $pin_edges {
            if {[string match $pattern $name]} { set expected $edge; break }
          }
          if {$expected eq ""} {
            lappend misses "$name matches no entry of pin_edges"
          } elseif {$side ne $expected} {
            set where [expr {$side eq "" ? "off every edge" : "on the $side edge"}]
            lappend misses "$name is $where, not on the $expected edge"
          }
        } elseif {$side ni $targets(pin_sides)} {
          lappend misses "$name is not on the [join $targets(pin_sides) { or }] edge"
        }
        if {$layer ni $targets(pin_layers)} {
          lappend misses "$name is on $layer"
        }
        set place($name) [list $side $layer [expr {([$box yMin] + [$box yMax]) / 2}] \
                               [expr {([$box xMin] + [$box xMax]) / 2}]]
        incr signal_pins
      }
    }
  }
  verdict "pin edges" $misses "$signal_pins signal pins on [join $targets(pin_sides) { and }]"
  verdict "supply pins" $supply_misses "on $targets(supply_layer)"

  # Pins of one edge and layer, in order along the edge
  set misses {}
  set lines [dict create]
  set vertical {west east}
  foreach {side line} $faces {
    if {[lindex $line 0] == [lindex $line 2]} { lappend vertical $side }
  }
  foreach {name value} [array get place] {
    lassign $value side layer y x
    set along [expr {$side in $vertical ? $y : $x}]
    dict lappend lines "$side $layer" [list $along $name]
  }
  set pitch [ord::microns_to_dbu $targets(pin_pitch)]
  dict for {line pins} $lines {
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
      if {$previous ne "" && [lindex $pin 0] - [lindex $previous 0] < $pitch} {
        lappend misses "[lindex $previous 1] and [lindex $pin 1] are closer than $targets(pin_pitch) um"
      }
      set previous $pin
    }
  }
  verdict "pin pitch" $misses "at least $targets(pin_pitch) um"

  # Each east pin faces its partner in the east neighbour
  set misses {}
  set pairs 0
  if {[llength $targets(pin_pairs)] == 0} { set pairs none }
  foreach {east west} $targets(pin_pairs) {
    foreach name [array names place] {
      if {![regexp "^${east}(\\\[\\d+\\\])?\$" $name -> bit]} continue
      set partner "$west$bit"
      if {![info exists place($partner)]} {
        lappend misses "$name has no partner $partner"
        continue
      }
      lassign $place($name) side layer y
      lassign $place($partner) partner_side partner_layer partner_y
      if {$side ne "east" || $partner_side ne "west"} {
        lappend misses "$name is on $side and $partner on $partner_side"
      } elseif {$y != $partner_y || $layer ne $partner_layer} {
        lappend misses [format "%s at %.2f um on %s, %s at %.2f um on %s" \
          $name [um $y] $layer $partner [um $partner_y] $partner_layer]
      }
      incr pairs
    }
  }
  if {$pairs == 0} { lappend misses "no pin pair found" }
  if {$pairs ne "none"} { verdict "pin pairs" $misses "$pairs pairs" }

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------

  set misses {}
  lassign $targets(routing_layers) lowest highest
  if {$::env(MIN_ROUTING_LAYER) ne $lowest} {
    lappend misses "the flow routes from $::env(MIN_ROUTING_LAYER), not $lowest"
  }
  if {$::env(MAX_ROUTING_LAYER) ne $highest} {
    lappend misses "the flow routes up to $::env(MAX_ROUTING_LAYER), not $highest"
  }
  set top [[[$block getTech] findLayer $highest] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in $paths} {
        set layer [$decoder getLayer]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top} {
        lappend misses "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  verdict "routing" $misses "$lowest to $highest"

  # --------------------------------------------------------------------------
  # Scan
  # --------------------------------------------------------------------------

  set misses {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $targets(plain_flops) {
      if {[string match $pattern $master]} { lappend misses "[$inst getName] is a plain $master" }
    }
    foreach pattern $targets(scan_cells) {
      if {[string match $pattern $master]} { lappend scan_flops $inst; break }
    }
  }
  if {[llength $scan_flops] == 0} { lappend misses "no scan flip-flop" }
  verdict "scan cells" $misses "[llength $scan_flops] scan flip-flops"

  if {$targets(scan_stitched)} {
    set misses {}
    set visited [dict create]
    if {[llength $targets(scan_in)] != $targets(scan_chains)} {
      lappend misses "$targets(scan_chains) chains, but [llength $targets(scan_in)] scan inputs"
    }
    foreach scan_in $targets(scan_in) scan_out $targets(scan_out) {
      set net [[$block findBTerm $scan_in] getNet]
      set length 0
      set traced($scan_in) {}
      while 1 {
        set loads [scan_loads $net]
        set data [lsearch -all -inline -not -glob $loads *dbBTerm*]
        set ports [lmap bterm [lsearch -all -inline -glob $loads *dbBTerm*] { $bterm getName }]
        if {[llength $data] == 0} {
          if {$scan_out ni $ports} {
            lappend misses "chain from $scan_in ends after $length flip-flops, short of $scan_out"
          }
          break
        }
        if {[llength $data] > 1} {
          lappend misses "chain from $scan_in forks after $length flip-flops"
          break
        }
        set inst [[lindex $data 0] getInst]
        if {[dict exists $visited [$inst getName]]} {
          lappend misses "[$inst getName] is on two chains"
          break
        }
        dict set visited [$inst getName] 1
        lappend traced($scan_in) [$inst getName]
        incr length
        set net [[$inst findITerm Q] getNet]
      }
      puts "      $scan_in -> $scan_out: $length flip-flops"
    }
    foreach inst $scan_flops {
      if {![dict exists $visited [$inst getName]]} {
        lappend misses "[$inst getName] is on no chain"
      }
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL" || [source_port $enable] ne $targets(scan_enable)} {
        lappend misses "[$inst getName] takes no scan enable from $targets(scan_enable)"
      }
    }
    verdict "scan chains" $misses "$targets(scan_chains) chains, [dict size $visited] flip-flops"
  }

  # The chains in the database follow the order that stitching wrote, one
  # line a chain: scan input, scan output, length and instance names.
  if {$targets(scan_stitched) && [info exists targets(chain_file)]} {
    set misses {}
    set path [file join [file dirname $::env(CHECK_DB)] $targets(chain_file)]
    if {[info exists ::env(CHECK_CHAINS)]} { set path $::env(CHECK_CHAINS) }
    set listed [dict create]
    if {![file readable $path]} {
      lappend misses "$path is missing"
    } else {
      set file [open $path]
      while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        set names [lassign $line scan_in scan_out count]
        if {$count != [llength $names]} {
          lappend misses "the line of $scan_in gives $count flip-flops and names [llength $names]"
        }
        dict set listed $scan_in [list $scan_out $names]
      }
      close $file
      if {[dict size $listed] != [llength $targets(scan_in)]} {
        lappend misses "[file tail $path] holds [dict size $listed] chains, not [llength $targets(scan_in)]"
      }
      foreach scan_in $targets(scan_in) scan_out $targets(scan_out) {
        if {![dict exists $listed $scan_in]} {
          lappend misses "[file tail $path] has no chain from $scan_in"
          continue
        }
        lassign [dict get $listed $scan_in] listed_out names
        if {$listed_out ne $scan_out} {
          lappend misses "[file tail $path] ends the chain from $scan_in at $listed_out, not $scan_out"
        }
        set order $traced($scan_in)
        for {set i 0} {$i < max([llength $order], [llength $names])} {incr i} {
          if {[lindex $order $i] ne [lindex $names $i]} {
            set here  [expr {$i < [llength $order] ? [lindex $order $i] : "its end"}]
            set there [expr {$i < [llength $names] ? [lindex $names $i] : "its end"}]
            lappend misses "chain from $scan_in has $here as flip-flop [expr {$i + 1}], the file $there"
            break
          }
        }
      }
    }
    verdict "chain file" $misses "[dict size $listed] chains in [file tail $path]"
  }

} message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
