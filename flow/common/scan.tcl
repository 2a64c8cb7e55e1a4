# ============================================================================
# scan.tcl
# Scan chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# Net that an input port feeds inside the block, past its port buffer
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Drives an output port from net, in place of the tie cell that held it
# at 0 until the chains were stitched.
proc scan_drive_output {port net} {
  set load [[ord::get_db_block] findBTerm $port]
  set load_net [$load getNet]
  while 1 {
    set driver ""
    foreach iterm [$load_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      utl::error FLW 10 "$port has no driver to replace"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set load [$cell findITerm A]
      set load_net [$load getNet]
      continue
    }
    if {![string match sg13g2_tie* $master]} {
      utl::error FLW 11 "$port is driven by $master, not by a tie cell"
    }
    break
  }
  $load disconnect
  $load connect $net
  if {[llength [$load_net getITerms]] == 1 && [llength [$load_net getBTerms]] == 0} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $load_net
  } elseif {[$load_net getName] eq $port} {
    # A shared tie keeps its other loads. Its net must not keep the port's
    # name, or a written netlist ties the chain output to the constant.
    $load_net rename "${port}_tie"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Splits the scan flip-flops into one chain for each scan input, by height,
# and threads each chain through level stripes of about stripe_um, east in
# even stripes and west in odd ones. An even number of stripes brings every
# chain back to the west edge, where its ports are. The order is written to
# chain_file, one line a chain.
proc scan_stitch {scan_inputs scan_outputs enable_port cell_patterns stripe_um chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $cell_patterns {
      if {[string match $pattern $master]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }

  set enable [scan_input_net $enable_port]
  foreach flop $flops {
    [[lindex $flop 0] findITerm SCE] connect $enable
  }

  set chains [llength $scan_inputs]
  set by_height [lsort -integer -index 2 $flops]
  set size [expr {([llength $by_height] + $chains - 1) / $chains}]
  set stripe [ord::microns_to_dbu $stripe_um]
  set out [open $chain_file w]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $by_height [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set low  [lindex $members 0 2]
    set high [lindex $members end 2]
    set stripes [expr {max(2, 2 * round(($high - $low) / (2.0 * $stripe)))}]
    set pitch [expr {max(1.0, ($high - $low) / double($stripes))}]

    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set band [expr {min($stripes - 1, int(($y - $low) / $pitch))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set previous [scan_input_net [lindex $scan_inputs $chain]]
    set names {}
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      lappend names [$inst getName]
    }
    scan_drive_output [lindex $scan_outputs $chain] $previous
    puts $out "[lindex $scan_inputs $chain] [lindex $scan_outputs $chain] [llength $names] $names"
    utl::info FLW 12 "chain $chain: [llength $names] flip-flops in $stripes stripes"
  }
  close $out
}

# ----------------------------------------------------------------------------
# Chains from given lists
# ----------------------------------------------------------------------------

# Orders instances through level stripes of about stripe_um, east in even
# stripes and west in odd ones, as scan_stitch does for one chain.
proc scan_serpentine {instances stripe_um} {
  if {[llength $instances] == 0} {
    return {}
  }
  set stripe [ord::microns_to_dbu $stripe_um]
  set placed {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set low  [lindex $placed 0 2]
  set high [lindex $placed end 2]
  set stripes [expr {max(2, 2 * round(($high - $low) / (2.0 * $stripe)))}]
  set pitch [expr {max(1.0, ($high - $low) / double($stripes))}]
  set keyed {}
  foreach entry $placed {
    lassign $entry inst x y
    set band [expr {min($stripes - 1, int(($y - $low) / $pitch))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Threads instances, in the order given, from scan_input to scan_output
# with enable_port on every scan enable. The chain is written to the open
# channel out.
proc scan_connect {scan_input scan_output enable_port instances out} {
  set enable [scan_input_net $enable_port]
  set previous [scan_input_net $scan_input]
  set names {}
  foreach inst $instances {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
      $q connect $previous
    }
    lappend names [$inst getName]
  }
  scan_drive_output $scan_output $previous
  puts $out "$scan_input $scan_output [llength $names] $names"
}
