# Setup slack at every clock-gate enable, and the worst enable path of two lanes, on a layout
# that sign-off has extracted: SIGNOFF_DIR is that run's folder, SIGNOFF_SDC the SDC it timed with.
# Run with: SIGNOFF_DIR=... SIGNOFF_SDC=... sta -exit scripts/clock_gate_slack.tcl

set liberty_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
read_liberty $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $env(SIGNOFF_DIR)/layout/final.v
link_design mud_top
read_spef $env(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
read_sdc $env(SIGNOFF_SDC)

foreach pin [get_pins -hierarchical -filter "lib_pin_name == GATE" *] {
  puts [format "%-60s %8.3f" [get_full_name $pin] [get_property $pin slack_max]]
}

foreach lane {7 2} {
  report_checks -path_delay max -to [get_pins "u_solve_engine.g_lane\[$lane\].u_lane.u_gate.u_cell/GATE"] \
    -format full_clock_expanded -fields {fanout cap slew}
}
