# Behind the tree: constraints again, setup and hold repair, trunk rule

set ::clock_tree_built 1
source $::env(MUD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 930 "placement violations after repair behind the tree [check_placement -verbose]"
estimate_parasitics -placement

# Trunk: every clock net that drives only tree cells gets double width and spacing on Metal4 and Metal5
proc is_tree_cell {master} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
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
  set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
  incr trunk_nets
}
utl::info FLW 931 "clock trunk: $trunk_nets nets on Metal4 and Metal5 at double width and spacing"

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
