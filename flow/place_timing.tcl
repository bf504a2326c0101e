# Setup repair at placement, then the placement reports

# The detailed placement step reads the platform's wire values again
source [file join [file dirname [info script]] rc_corners.tcl]

# Hold waits for the clock tree: with ideal clocks the SRAMs' hold misses are not yet real.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 920 "placement violations after setup repair [check_placement -verbose]"
estimate_parasitics -placement

# Worst setup paths at the slow corner
set reports $::env(REPORTS_DIR)
set fields {slew cap input net fanout}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields $fields -digits 3 > $reports/3_place_timing.rpt
report_tns -digits 3 >> $reports/3_place_timing.rpt
report_wns -digits 3 >> $reports/3_place_timing.rpt
report_worst_slack -max -digits 3 >> $reports/3_place_timing.rpt
report_worst_slack -min -digits 3 >> $reports/3_place_timing.rpt

# Macro clock to the wrapper's output register, one path for each SRAM
close [open $reports/3_place_sram.rpt w]
foreach macro [get_cells -hierarchical *u_macro] {
  set wrapper [string range [get_full_name $macro] 0 end-8]
  report_checks -path_delay max -corner slow -through [get_pins -of_objects $macro -filter "direction == output"] \
    -to [get_cells $wrapper.read_data*] -fields $fields -digits 3 >> $reports/3_place_sram.rpt
}

# Unconstrained endpoints, unclocked registers, loops; empty when clean
check_setup -verbose > $reports/3_place_check_setup.rpt

# Supply pins left without a net; empty when clean
set supply [open $reports/3_place_supply.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $supply "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
close $supply
