# ============================================================================
# floorplan.tcl
# L outline, tiles, SRAM pairs, blockages and pins of mvpp
# ============================================================================

# ORFS sources this hook inside a procedure, so shared values live in ::top.
namespace eval ::top {}
set ::top::block [ord::get_db_block]
set ::top::tech  [ord::get_db_tech]
set ::top::dbu   [$::top::tech getDbUnitsPerMicron]

proc ::top::dbu {microns} {
  return [expr {round($microns * $::top::dbu)}]
}

proc ::top::microns {value} {
  return [expr {double($value) / $::top::dbu}]
}

proc ::top::snap {microns pitch} {
  return [expr {round(floor($microns / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

proc ::top::instances_of {master} {
  set found {}
  foreach inst [$::top::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::top::blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::top::block [::top::dbu $x1] [::top::dbu $y1] [::top::dbu $x2] [::top::dbu $y2]
}

proc ::top::obstruction {layers x1 y1 x2 y2} {
  foreach name $layers {
    set layer [$::top::tech findLayer $name]
    set box [odb::dbObstruction_create $::top::block $layer \
      [::top::dbu $x1] [::top::dbu $y1] [::top::dbu $x2] [::top::dbu $y2]]
    $box setFillObstruction
  }
}

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# Flip-flops become scan flip-flops ahead of the grid, since scan_replace
# fails on this kit once the grid exists. place_post.tcl stitches them.
scan_replace
set plain 0
foreach inst [$::top::block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} {
  utl::error FLW 1 "$plain flip-flops are left without scan"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie for each module, up to 346 loads on the SRAMs'
# tied pins; the kit's fanout limit of 8 also holds for tie cells.
source $::env(FLOW_COMMON)/ties.tcl
tie_share 8

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$::top::block getDieArea]
set die_width  [::top::microns [$die xMax]]
set die_height [::top::microns [$die yMax]]

set tiles [::top::instances_of mvpp_tile]
if {[llength $tiles] != 4} {
  error "floorplan: expected four mvpp_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [::top::microns [$tile_master getWidth]]
set tile_height [::top::microns [$tile_master getHeight]]

# Channels are 21 sites wide, which keeps every tile on the site and track grid.
set channel      10.08
set tile_y       10.08
set strip_width  19.68
set tile_top     [expr {$tile_y + $tile_height}]
set row_width    [expr {4 * $tile_width + 4 * $channel}]
set column_width [expr {$die_width - $strip_width - $channel - $row_width}]
set notch_y      [expr {$tile_top + $channel}]

if {$column_width < 1700.0} {
  error "floorplan: the die leaves only $column_width um for the column"
}
puts "floorplan: column $column_width x $die_height um, tiles $tile_width x $tile_height um"

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# u_tile0 stands beside the column; the rest follow eastward in name order.
set tile_x {}
foreach tile $tiles {
  set x [expr {$column_width + $channel + [llength $tile_x] * ($tile_width + $channel)}]
  lappend tile_x $x
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
  $tile setPlacementStatus FIRM
}
set strip_x [expr {[lindex $tile_x 3] + $tile_width + $channel}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Facing pairs: the lower macro is mirrored (MX) so that its pins face up,
# the upper one stands upright (R0), and their pins meet in one channel of
# standard cells. A stripe's two candidate banks form one pair.
# The vector memory channel carries the feeders' and the streamer's traffic
# as well as the pins of both macros. At 90.72 um, as wide as a bank pair's,
# the global router sent 49 of its nets on detours of 3 to 8 times their
# length, up to 4.9 mm, so it takes 40 um from the gaps between the rows.
set margin         10.08
set pair_channel   90.72
set vector_channel 131.04
set row_gap        80.64

proc ::top::place_pair {lower upper x y channel} {
  set height [::top::microns [[$lower getMaster] getHeight]]
  set upper_y [::top::snap [expr {$y + $height + $channel}] 0.42]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
  return [expr {$upper_y + [::top::microns [[$upper getMaster] getHeight]]}]
}

# A memory's stripe is the digit in its instance name; a candidate bank's
# name also ends in a or b.
proc ::top::by_stripe {instances} {
  set found {}
  foreach inst $instances {
    if {![regexp {(\d)\D*$} [$inst getName] -> stripe]} {
      regexp {(\d)} [$inst getName] -> stripe
    }
    dict lappend found $stripe $inst
  }
  return $found
}

set banks    [::top::by_stripe [::top::instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]]
set vectors  [::top::by_stripe [::top::instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]]
set boundary [::top::instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[dict size $banks] != 4 || [dict size $vectors] != 4 || [llength $boundary] != 1} {
  error "floorplan: expected four bank pairs, four vector memories and one boundary memory"
}

set bank_width     [::top::microns [[[lindex [dict get $banks 0] 0] getMaster] getWidth]]
set vector_width   [::top::microns [[[lindex [dict get $vectors 0] 0] getMaster] getWidth]]
set boundary_width [::top::microns [[[lindex $boundary 0] getMaster] getWidth]]
# The gaps beside the vector memories are the only way north out of their
# channel below Metal5, since the macros close Metal1 to Metal4.
set gap            40.32
# At 80.64 um between the vector pairs, global routing kept 19 to 25 edges
# over capacity where nets between the vector channel and the gap under the
# banks crossed vector memory 3 (run top-52-r1), so the pairs stand 40 um
# further apart.
set vector_gap     120.96

# South end, beside tile 0: the boundary memory, then vector memories 0 and 1
# and 2 and 3 as two pairs. East of them the feeders drive the lanes into
# tile 0.
set x $margin
set y $margin
place_macro -macro_name [[lindex $boundary 0] getName] -location [list $x $y] -orientation MX
[lindex $boundary 0] setPlacementStatus FIRM
set x [::top::snap [expr {$x + $boundary_width + $gap}] 0.48]
set vector_top [::top::place_pair [lindex [dict get $vectors 0] 0] [lindex [dict get $vectors 1] 0] $x $y $vector_channel]
set x [::top::snap [expr {$x + $vector_width + $vector_gap}] 0.48]
::top::place_pair [lindex [dict get $vectors 2] 0] [lindex [dict get $vectors 3] 0] $x $y $vector_channel

# Candidate bank pairs in two rows of two, stripes 0 and 1 nearer the
# feeders. A column of logic between the west and east pairs takes the west
# pairs' channel traffic, so that it does not run through the east pairs'
# channels; the loader and the sequencer fill the column east of them.
set middle_width 260.16
set bank_y [::top::snap [expr {$vector_top + $row_gap}] 0.42]
foreach {stripe column} {0 0 1 1 2 0 3 1} {
  set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $stripe]]
  set x [::top::snap [expr {$margin + $column * ($bank_width + $middle_width)}] 0.48]
  set top [::top::place_pair [lindex $pair 0] [lindex $pair 1] $x $bank_y $pair_channel]
  if {$column == 1} {
    set bank_y [::top::snap [expr {$top + $row_gap}] 0.42]
  }
}
if {$top > $die_height - 100.0} {
  error "floorplan: the candidate banks end at $top um, too close to the north edge"
}

# ----------------------------------------------------------------------------
# SRAM tie-offs
# ----------------------------------------------------------------------------

# The shared ties take a macro's loads in the order of its pin list, so one
# tie reached pins up to 500 um apart along the SRAM's edge, and some twenty
# such nets ran the length of each vector memory channel. Each SRAM's tied
# pins are grouped again by their place along the edge, eight to a tie, and
# the tie starts beside the middle of its group. The ties left without a
# load are removed with the others in ties.tcl.
proc ::top::retie_macro {inst fanout} {
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] &&
          [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set box [$iterm getBBox]
        set key [list [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
        dict lappend groups $key [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
  }

  set created 0
  dict for {key loads} $groups {
    lassign $key master_name port
    set master [[ord::get_db] findMaster $master_name]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set name "[file dirname [$inst getName]]/tie_[string range $master_name 8 end]_$created"
      set tie [odb::dbInst_create $::top::block $master $name]
      set net [odb::dbNet_create $::top::block "${name}_net"]
      [$tie findITerm $port] connect $net
      foreach load $group {
        set pin [lindex $load 2]
        $pin disconnect
        $pin connect $net
      }
      set x [lindex $group [expr {[llength $group] / 2}] 0]
      set y [lindex $group 0 1]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr created
    }
  }
  return $created
}

set sram_ties 0
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  foreach inst [::top::instances_of $master] {
    incr sram_ties [::top::retie_macro $inst 8]
  }
}
puts "floorplan: $sram_ties tie cells grouped along the SRAM edges"

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The notch belongs to the motion estimator: no cells, wires or fill.
::top::blockage $column_width $tile_top $die_width $die_height
::top::obstruction {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} \
  $column_width $notch_y $die_width $die_height

# No cells in the channels or along the row's south edge. The tiles need no
# blockage of their own, since the rows under them are cut.
::top::blockage $column_width 0 $strip_x $tile_y
foreach x $tile_x {
  ::top::blockage [expr {$x - $channel}] $tile_y $x $tile_top
}
::top::blockage [expr {$strip_x - $channel}] $tile_y $strip_x $tile_top

# Tile-to-tile nets are wires from pin to pin. The resizer must not buffer
# them, because a buffer has no place in the channel and would pull the net
# across a tile.
set links 0
foreach net [$::top::block getNets] {
  set pins [$net getITerms]
  if {[llength $pins] >= 2 && [llength [$net getBTerms]] == 0 &&
      [llength [lsearch -all -inline -not -exact [lmap pin $pins {[[$pin getInst] getMaster] getName}] mvpp_tile]] == 0} {
    $net setDoNotTouch 1
    incr links
  }
}
puts "floorplan: $links tile-to-tile nets kept as plain wires"

# Tile-to-tile nets cross their channels straight on Metal3, so every other
# signal layer is closed there.
foreach x [lrange $tile_x 1 end] {
  ::top::obstruction {Metal1 Metal2 Metal4 Metal5} [expr {$x - $channel}] $tile_y $x $tile_top
}
::top::obstruction {Metal1 Metal2 Metal4 Metal5} [expr {$strip_x - $channel}] $tile_y $strip_x $tile_top

# The SRAMs leave gaps of about 3.3 um on Metal4 between their supply pins
# and obstructions, which the global router counts as tracks. The detailed
# router could not use them beside the pins and the grid's vias: the first
# routed top kept 75 Metal4 shorts to VDD and VSS there after 15 passes.
# Metal4 is closed over every SRAM, so vertical traffic takes the channels.
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  foreach inst [::top::instances_of $master] {
    set box [$inst getBBox]
    odb::dbObstruction_create $::top::block [$::top::tech findLayer Metal4] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Horizontal pins on Metal3 stand on the west edge and on the column's face
# to the notch; vertical pins on Metal2 on the north edge.
proc ::top::pin_column {names x y_start step} {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
    set y [expr {$y + $step}]
  }
}

proc ::top::pin_row {names x_start y step} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
    set x [expr {$x + $step}]
  }
}

proc ::top::bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Candidate stream: north end of the notch face, beside the loader.
set face_x [expr {$column_width - 0.5}]
set names [concat [::top::bits cand_tdata 64] cand_tvalid cand_tready cand_tlast cand_tuser]
::top::pin_column $names $face_x [::top::snap [expr {$die_height - 160.0}] 0.42] 1.68

# Clock and reset: south end of the notch face, next to tile 0.
::top::pin_column {clk rst_n} $face_x [::top::snap [expr {$notch_y + 20.0}] 0.42] 10.08

# Vector stream and scan: west edge, south end, beside the streamer and the
# vector memories.
set names [concat [::top::bits vec_tdata 32] vec_tvalid vec_tready vec_tlast vec_tuser]
::top::pin_column $names 0.5 [::top::snap [expr {$vector_top + 20.0}] 0.42] 1.68
set names [concat scan_en scan_mode [::top::bits scan_in 12] [::top::bits scan_out 12]]
::top::pin_column $names 0.5 [::top::snap [expr {$vector_top + 100.0}] 0.42] 1.68

# APB: north edge, over the east part of the column.
set names [concat pclk presetn apb_psel apb_penable apb_pwrite [::top::bits apb_paddr 12] \
  [::top::bits apb_pwdata 32] [::top::bits apb_prdata 32] apb_pready apb_pslverr]
::top::pin_row $names [::top::snap [expr {$column_width - 600.0}] 0.48] [expr {$die_height - 0.5}] 1.92
