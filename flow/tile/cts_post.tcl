# ============================================================================
# cts_post.tcl
# Clock tree names and skew, then port budgets and repair
# ============================================================================

# The tree builder names its buffers and nets after the clock net, here
# west_clock[0]. A bracket inside such a name is lost on the way through a
# SPEF file (STA-1650), which leaves the tree without parasitics at
# sign-off, so the names take west_clock_0 instead.
set block [ord::get_db_block]
set port_net [[$block findBTerm {west_clock[0]}] getNet]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {$object eq $port_net} continue
  set name [$object getName]
  if {[regsub -all {west_clock\\?\[0\\?\]} $name west_clock_0 new_name]} {
    $object rename $new_name
    incr renamed
  }
}
utl::info FLW 60 "$renamed clock tree names without brackets"

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/clock_fanout.tcl
utl::info FLW 61 "[split_clock_fanout clkbuf* 8] tree buffers added for the fanout limit"

# ----------------------------------------------------------------------------
# Leaves of the ungated tree
# ----------------------------------------------------------------------------

# The registers on the ungated clock are few and far apart, so their leaf
# buffers drive long nets. As sg13g2_buf_4 they left 5 clock pins at up to
# 205 ps of slew at the typical corner (run power-tile-a, limit 150 ps), so
# those leaves are sg13g2_buf_8. The detailed placement after repair
# legalizes them.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_west_clock_0_regs* [$inst getName]] &&
      [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    $inst swapMaster $leaf_master
    incr upsized
  }
}
utl::info FLW 62 "$upsized leaves of the ungated tree upsized to sg13g2_buf_8"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# The distance stage (neighbour multiplexer and distance) and the weighted
# sum stage (clamp, products and sum) are the evaluator's longest, and both
# start at registers on the ungated clock (neighbour selects, threshold).
# Two buffers ahead of each evaluator's distance and sum clock gates clock
# both stages about 0.25 ns later at the slow corner. The score stage after
# them gives that up from about 0.8 ns of slack.
foreach gate {u_distance_gate u_sum_gate} {
  foreach cell [get_cells -hierarchical *u_evaluator/$gate/u_cell] {
    set name [get_full_name $cell]
    set box  [[$block findInst [string map {[ \\[ ] \\]} $name]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set stage 0} {$stage < 2} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] \
        -location $location -buffer_name clock_delay -net_name clock_delay_net
    }
  }
}

source $::env(FLOW_COMMON)/cts_post.tcl
