# mud_top, scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# scan_mode high takes the reset synchronizers out of the reset path, so that shifting does not clear a domain.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high puts every flop on its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets: the tester takes 16 ns each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set core_inputs [get_ports {smp_valid smp_i[*] smp_q[*] trk_valid trk_user[*] trk_code[*] trk_delay[*] trk_slip[*] soft_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {smp_ready trk_ready soft_valid soft_user[*] soft_i[*] soft_q[*] soft_erasure soft_slip[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -min 0.0 $core_inputs
set_input_delay {*}$outside -max 16.0 $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max 16.0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs

# Asynchronous inputs and crossings, each bounded by one ring_clk period. The inputs get a
# delay of 0 on their own clock so that they are timed at all; the bound replaces the cycle.
set crossing_bound 40.0

# With the synchronizers bypassed, rst_n and ring_rst_n reach the clear pins directly, still asynchronously.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_in_node is tied per instance by the chip and does not change during a test.
set_input_delay {*}$ring_outside 0.0 [get_ports {ring_in_node[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {ring_in_node[*]}]
set_false_path -hold -from [get_ports {ring_in_node[*]}]

# clk and ring_clk stay asynchronous in shift. Each chain keeps to one clock, so only the
# configuration handshake crosses, as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge returns the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
