# gatesyn script for mud_top; the make include sets the environment

set_thread_count $::env(SYNTH_THREADS)

# Standard cells first (they set the units), macros last
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as the RTL names them, so that signoff's register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inner stages, which guide the equivalence check
if {$::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}
report_results
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.txt
report_design_area > $::env(SYNTH_DIR)/area.txt
report_estimate -path_count 4 > $::env(SYNTH_DIR)/estimate.txt
report_checks -path_count 10 -group_path_count 10 > $::env(SYNTH_DIR)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
