# A unit synthesized on its own: its clocks with the top's margins, no port budgets

foreach {port period} {clk 8.68 ring_clk 50.0} {
  if {[llength [get_ports -quiet $port]]} {
    create_clock -name $port -period $period [get_ports $port]
  }
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test enable held off, as in the top's functional mode
foreach port {scan_enable scan_en} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The configuration crossing is bounded as at the top, by one ring_clk period.
if {[llength [all_clocks]] == 2} {
  set_max_delay 50.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
