# ============================================================================
# clock_fanout.tcl
# Clock tree buffers split to the fanout limit
# ============================================================================

# The tree builder leaves some buffers with more loads than the kit's fanout
# limit of 8. Their loads are taken in groups of eight from west to east,
# and every group after the first moves to a copy of the buffer beside it.
proc split_clock_fanout {pattern limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [$box xMin] [$box yMin] $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set input_net [[$inst findITerm A] getNet]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set name "[$inst getName]_split$first"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm X] connect $net
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $net
      }
      $copy setLocation [lindex $group 0 0] [lindex $group 0 1]
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}
