# ============================================================================
# views.tcl
# Hand-off views of one level from its final database
# ============================================================================

# openroad -exit flow/views.tcl, with VIEW_STEP (model, sdc or layout) and
# the level's files in the environment as flow/views.mk sets them.

set design $::env(VIEW_DESIGN)
set step   $::env(VIEW_STEP)
set out    $::env(VIEW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, database and sign-off parasitics
# ----------------------------------------------------------------------------

# Each corner has its Liberty files in VIEW_LIBS_<corner> and sign-off's
# extraction in VIEW_SPEF_<corner>. A timing model is written with its own
# corner alone: with several loaded, the fast model took the slow
# clock-to-output.
set corners $::env(VIEW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(VIEW_DB)

# Sign-off gives a flat layout's SPEF '|' as divider, because its names hold
# '/' as a character. The database's network finds those names only while
# the same divider is set, so it is set for the read alone.
proc read_parasitics {} {
  foreach corner $::corners {
    set spef $::env(VIEW_SPEF_$corner)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
    sta::set_path_divider /
  }
}

# The SDC files of VIEW_SDC, from the project's root, once the parasitics
# are read, so that the reference registers of the port budgets are picked
# on the routed clock tree.
proc read_constraints {} {
  set ::clock_tree_built 1
  foreach file $::env(VIEW_SDC) {
    uplevel #0 [list source $file]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_recovery_removal_checks_enabled 1
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$step eq "model"} {
  read_parasitics

  # The model is written without driving cells, because write_timing_model
  # counts a port's driving cell into every arc. Both levels' SDCs set one,
  # so the command is set aside while they are read.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell

  # A load set after the SPEF is timed wrongly until the SPEF is read again.
  read_parasitics

  set corner [lindex $corners 0]
  set model  $out/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # Port budgets count from the mean clock arrival at the registers, which
  # no Liberty attribute holds. It is given in the library's comment, by
  # clock port, as sign-off's mean_clock_arrival measures it.
  set means {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend means "$port [format %.3f [mean_clock_arrival [get_name $clock]]] ns"
  }
  set text "mean clock arrival at the registers: [join $means {, }]"
  puts "views: $corner $text"

  set channel [open $model]
  set library [read $channel]
  close $channel
  if {![regsub {comment\s*:\s*"";} $library "comment : \"$text\";" library]} {
    error "views: $model has no comment attribute"
  }
  set channel [open $model w]
  puts -nonewline $channel $library
  close $channel
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The mode's SDC is read with both corners loaded, so that each budget's
# reference register is the one nearest the mean arrival at both, and is
# written out plain: one command for each group of ports that shares it, a
# whole bus as NAME[*].
proc bus_widths {} {
  set widths [dict create]
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
      dict incr widths $bus
    }
  }
  return $widths
}

proc object_list {names widths} {
  set bits [dict create]
  set listed {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict exists $widths $bus]} {
      dict lappend bits $bus $name
    }
  }
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict exists $bits $bus] &&
        [llength [lsort -unique [dict get $bits $bus]]] == [dict get $widths $bus]} {
      if {"$bus\[*\]" ni $listed} { lappend listed "$bus\[*\]" }
    } else {
      lappend listed $name
    }
  }
  return $listed
}

proc plain_sdc {raw widths} {
  set channel [open $raw]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set order {}
  set groups [dict create]
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    # [list [get_ports {a}] [get_ports {b}]] becomes [get_ports {a b}]
    while {[regexp {\[list ((?:\[get_ports \{[^{}]+\}\] ?)+)\]} $line whole inner]} {
      set names [regexp -all -inline {[^{}\s\[\]]+(?:\[\d+\])?} [string map {"get_ports " ""} $inner]]
      set line [string map [list $whole "\[get_ports {[join [object_list $names $widths]]}\]"] $line]
    }
    if {[regexp {^(set_\S+ .*) \[(get_ports|get_pins) \{([^{}]+)\}\]$} $line -> head kind names]} {
      set key [list $head $kind]
      if {![dict exists $groups $key]} { lappend order [list group $key] }
      dict lappend groups $key {*}$names
    } else {
      lappend order [list line $line]
    }
  }

  set lines {}
  foreach entry $order {
    lassign $entry kind value
    if {$kind eq "line"} {
      if {$value ne "" && ![string match "# Created by*" $value] && ![string match "###*" $value]} {
        lappend lines $value
      }
      continue
    }
    lassign $value head what
    set names [dict get $groups $value]
    if {$what eq "get_ports"} { set names [object_list $names $widths] }
    # Long lists go six names to a line, inside the braces.
    set rows {}
    for {set first 0} {$first < [llength $names]} {incr first 6} {
      lappend rows [join [lrange $names $first [expr {$first + 5}]]]
    }
    lappend lines "$head \[$what {[join $rows "\n    "]}\]"
  }

  # write_sdc's section titles, without the empty ones
  set kept {}
  foreach line $lines next [lrange $lines 1 end] {
    if {[string match "# *" $line] && ($next eq "" || [string match "# *" $next])} continue
    lappend kept $line
  }
  return $kept
}

if {$step eq "sdc"} {
  read_parasitics
  read_constraints

  set mode $::env(VIEW_MODE)
  set raw  $::env(VIEW_WORK)/${design}_$mode.raw.sdc
  write_sdc -no_timestamp -digits 4 $raw

  set channel [open $out/${design}_$mode.sdc w]
  puts $channel "# [string repeat = 76]"
  puts $channel "# ${design}_$mode.sdc"
  puts $channel "# Constraints of $design in mode $mode, generated by flow/views.tcl"
  puts $channel "# [string repeat = 76]"
  puts $channel ""
  puts $channel "# Written from [join $::env(VIEW_SDC) {, }] on the routed database."
  puts $channel "# Port delays count from the clock arrival at the register named by"
  puts $channel "# -reference_pin, the one nearest the mean arrival at the [join $corners { and }]"
  puts $channel "# corners, and ports are timed with the routed clock tree propagated."
  puts $channel ""
  foreach line [plain_sdc $raw [bus_widths]] {
    if {[string match "# *" $line]} { puts $channel "" }
    puts $channel $line
  }
  close $channel
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract, netlist and pin order
# ----------------------------------------------------------------------------

if {$step ne "layout"} {
  error "views: unknown step $step"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# An L-shaped block leaves a notch, the one area that it obstructs on
# TopMetal2 (flow/top/notch.tcl). write_abstract_lef obstructs every
# occupied layer over the bounding box, notch included, so each
# obstruction is cut back to the parts west and south of the notch.
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    lappend notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}
if {[llength $notch] > 1} {
  error "views: [llength $notch] obstructions on TopMetal2, expected the notch alone"
}
set notch [lindex $notch 0]

set raw $::env(VIEW_WORK)/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
if {[llength $notch]} {
  lassign $notch nx1 ny1 nx2 ny2
  set kept {}
  set in_obs 0
  set cut 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$x2 <= $nx1 || $y2 <= $ny1 || $x1 >= $nx2 || $y1 >= $ny2} {
        lappend kept $line
        continue
      }
      if {$x1 < $nx1} {
        lappend kept [format "%sRECT  %s %s %s %s ;" $indent $x1 $y1 $nx1 $y2]
      }
      if {$y1 < $ny1} {
        lappend kept [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x1, $nx1)}] $y1 $x2 $ny1]
      }
      incr cut
      continue
    }
    if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
    lappend kept $line
  }
  if {$cut == 0} {
    error "views: no obstruction of $raw reached the notch"
  }
  puts "views: $cut obstructions cut back from the notch $nx1 $ny1 $nx2 $ny2"
  set lines $kept
}
set channel [open $out/$design.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# Cells without signal pins (fill) stay out of the netlist; antenna diodes
# stay in, because the extracted nets end on them. A hardened block stays in
# as an instance of its own module.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# Pin order, in the tile's format: edge, layer, place along the edge in um
# and name, edge by edge. The notch face is the notch's west side.
if {[info exists ::env(VIEW_PINS)] && $::env(VIEW_PINS) ne ""} {
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge ""
        if {[$box xMin] == [$die xMin]} { set edge west }
        if {[$box xMax] == [$die xMax]} { set edge east }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box yMax] == [$die yMax]} { set edge north }
        if {[llength $notch] && [ord::dbu_to_microns [$box xMax]] == [lindex $notch 0] &&
            [ord::dbu_to_microns [$box yMin]] >= [lindex $notch 1]} {
          set edge notch
        }
        if {$edge eq ""} {
          error "views: pin [$bterm getName] is on no edge"
        }
        set along [expr {$edge in {west east notch} ? ([$box yMin] + [$box yMax]) / 2.0 :
                                                      ([$box xMin] + [$box xMax]) / 2.0}]
        lappend rows [list [lsearch {west north east south notch} $edge] $along $edge \
                           [[$box getTechLayer] getName] [$bterm getName]]
      }
    }
  }

  set channel [open $::env(VIEW_PINS) w]
  puts $channel "# $design pin order, generated by flow/views.tcl"
  puts $channel [format "# %-5s %-7s %9s  %s" edge layer along_um pin]
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank along edge layer name
    puts $channel [format "  %-5s %-7s %9.2f  %s" $edge $layer [expr {$along / [$tech getDbUnitsPerMicron]}] $name]
  }
  close $channel
}
