# Timing ECO on the routed block, against the parasitics that sign-off extracted from it.
# Only cells that repair adds, sizes or moves get new wires; the rest of the route stays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
source $::env(MUD_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Sign-off's extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3 > $reports/7_eco_before.rpt
report_worst_slack -min -digits 3 >> $reports/7_eco_before.rpt
report_tns -digits 3 >> $reports/7_eco_before.rpt

# Each instance's master and place, and each net's pins, to find what the repair touched
proc instance_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair with room in the rows, then legalize only what moved
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of touched nets go; the incremental route and the router lay them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [instance_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 950 "ECO: [dict size $touched] nets touched by repair are routed again"

global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

# Fill and supplies, as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
