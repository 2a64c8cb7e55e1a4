# ============================================================================
# ties.tcl
# Tie cells for tile 3's east inputs, fixed in the tie strip
# ============================================================================

# Tile 3's east inputs face the open end of the row. Synthesis gives them
# one tie cell, shared with other constants, so each input gets a tie cell of
# its own, fixed in the strip east of the tile on the row nearest the pin it
# drives. This runs once the rows are cut, when the strip's rows are the
# only ones east of tile 3.
set block [ord::get_db_block]
set tile3 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mvpp_tile" &&
      ($tile3 eq "" || [[$inst getBBox] xMin] > [[$tile3 getBBox] xMin])} {
    set tile3 $inst
  }
}

# Rows east of the tile, each with its first site clear of the channel's
# blockage
set strip_rows {}
set start [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [[$tile3 getBBox] xMax]} {
    continue
  }
  set x [$box xMin]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
        [$area xMin] <= $x && [$area xMax] > $x} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $site - 1) / $site) * $site}]
    }
  }
  lappend strip_rows $row
  dict set start $row $x
}
if {[llength $strip_rows] == 0} {
  error "ties: no rows east of [$tile3 getName]"
}

# ----------------------------------------------------------------------------
# One tie cell for each east input
# ----------------------------------------------------------------------------

set ties 0
set used [dict create]
foreach pin [$tile3 getITerms] {
  set port [[$pin getMTerm] getName]
  if {![$pin isInputSignal] || ![string match east_* $port] || [$pin getNet] eq "NULL"} {
    continue
  }
  set tie_master ""
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      set tie_master [[$driver getInst] getMaster]
      set tie_port   [[$driver getMTerm] getName]
    }
  }
  if {$tie_master eq ""} {
    error "ties: [$tile3 getName]/$port is not tied"
  }

  set name "[$tile3 getName]_tie_[string trim [regsub -all {\W+} $port _] _]"
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  $pin connect $net
  [$tie findITerm $tie_port] connect $net

  # The row nearest the pin that still has room for the cell
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set rows [lsort -integer -index 0 [lmap row $strip_rows {
    list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $pin_y)}] $row
  }]]
  set placed 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set x [expr {[dict get $start $row] + ([dict exists $used $row] ? [dict get $used $row] : 0)}]
    if {$x + [$tie_master getWidth] <= [$box xMax]} {
      $tie setOrient [$row getOrient]
      $tie setLocation $x [$box yMin]
      $tie setPlacementStatus FIRM
      dict set used $row [expr {$x - [dict get $start $row] + [$tie_master getWidth]}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "ties: no room in the tie strip for $name"
  }
  incr ties
}

# ----------------------------------------------------------------------------
# Shared ties left without a load
# ----------------------------------------------------------------------------

set unused 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unused
      break
    }
  }
}
puts "ties: $ties tie cells fixed east of [$tile3 getName], $unused unused shared ties removed"
