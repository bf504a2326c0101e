# Behind the tree: constraints again, tree nets off the macro rows, setup and hold repair, trunk rule

set ::clock_tree_built 1
source $::env(MUD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_tree_cell {master} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Macro rows, halos included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set ::macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_rows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A macro stands across the way between two points when it spans their box in one axis and lies
# inside it in the other, so that no L-shaped wire passes.
proc across_macro {from to} {
  lassign $from ax ay
  lassign $to bx by
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach box $::macro_rows {
    lassign $box left bottom right top
    if {$left <= $x0 && $right >= $x1 && $bottom > $y0 && $top < $y1} { return 1 }
    if {$bottom <= $y0 && $top >= $y1 && $left > $x0 && $right < $x1} { return 1 }
  }
  return 0
}

# The net above a net's tree cells (the clock port's or a clock gate's), and whether they invert
proc tree_source {net} {
  set inversions 0
  while {[set driver [driver_of $net]] ne "" && [is_tree_cell [[$driver getInst] getMaster]]} {
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  list [$net getName] [expr {$inversions % 2}]
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach {- rise fall} [regexp -all -inline {\([^)]+ \^\) r (\S+) f (\S+)} $text] {
    foreach value [list $rise $fall] {
      if {[regexp {^[0-9.]+:([0-9.]+)$} $value - late]} { return $late }
    }
  }
  return ""
}

# Tree cells across a macro row from their driver. The builder measures the way straight, and
# the router takes such a net round the row: release 1.0.1 had one of 0.3 pF, whose far end came
# latest under sign-off's via resistance (run 040). Each such cell moves to the nearest tree net
# on its own side that is nearer than its driver, with the same source and polarity, an arrival
# within 40 ps and room under the fanout limit of 8.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "" && [is_tree_cell [[$driver getInst] getMaster]]} { lappend tree_nets $net }
}

set moved 0
foreach net $tree_nets {
  set from [[[driver_of $net] getInst] getLocation]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_cell [$inst getMaster]] && [across_macro $from [$inst getLocation]]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set arrival [late_arrival [driver_of $net]]
  if {$arrival eq ""} continue
  set source [tree_source $net]
  foreach iterm $far {
    set at [[$iterm getInst] getLocation]
    set best ""
    set best_distance [expr {abs([lindex $from 0] - [lindex $at 0]) + abs([lindex $from 1] - [lindex $at 1])}]
    foreach other $tree_nets {
      set there [[[driver_of $other] getInst] getLocation]
      set distance [expr {abs([lindex $there 0] - [lindex $at 0]) + abs([lindex $there 1] - [lindex $at 1])}]
      if {$other eq $net || $distance >= $best_distance || [across_macro $there $at]} continue
      if {[llength [$other getITerms]] > 8 || [tree_source $other] ne $source} continue
      set other_arrival [late_arrival [driver_of $other]]
      if {$other_arrival eq "" || abs($other_arrival - $arrival) > 0.04} continue
      set best $other
      set best_distance $distance
    }
    set name [[$iterm getInst] getName]
    if {$best eq ""} {
      utl::warn FLW 932 "$name stays on [$net getName] across a macro row: no tree net near it"
      continue
    }
    utl::info FLW 933 "$name moves from [$net getName] across a macro row to [$best getName], [expr {$best_distance / $dbu}] um away"
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
utl::info FLW 934 "tree cells moved off nets across a macro row: $moved"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 930 "placement violations after repair behind the tree [check_placement -verbose]"
estimate_parasitics -placement

# Trunk: every clock net that drives only tree cells gets double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set ::trunk_net_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![is_tree_cell [[$iterm getInst] getMaster]]} { set trunk 0; break }
  }
  if {!$trunk || $loads == 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend ::trunk_net_names [$net getName]
}
source $::env(CLOCK_TRUNK_LAYERS_TCL)
utl::info FLW 931 "clock trunk: [llength $::trunk_net_names] nets on Metal4 and Metal5 at double width and spacing"

# Slack and clock reports behind the tree
set reports $::env(REPORTS_DIR)
set fields {slew cap input net fanout}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields $fields -digits 3 > $reports/4_repair_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields $fields -digits 3 > $reports/4_repair_hold_$corner.rpt
}
report_tns -digits 3 > $reports/4_repair_summary.rpt
report_wns -digits 3 >> $reports/4_repair_summary.rpt
report_worst_slack -max -digits 3 >> $reports/4_repair_summary.rpt
report_worst_slack -min -digits 3 >> $reports/4_repair_summary.rpt
report_design_area >> $reports/4_repair_summary.rpt
