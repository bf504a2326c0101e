# mud_top, functional mode

if {![info exists clk_period]} { set clk_period 8.68 }
if {![info exists ring_clk_period]} { set ring_clk_period 50.0 }
if {![info exists clock_driver]} { set clock_driver sg13g2_buf_8 }
if {![info exists port_driver]} { set port_driver sg13g2_buf_2 }

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# scan_mode low keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell $clock_driver -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell $port_driver -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_input_delay {*}$outside -max 3.5 $sample_inputs
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]
set_output_delay {*}$outside -max 3.5 [get_ports smp_ready]

# Tracking
set tracking_inputs [get_ports {trk_valid trk_user[*] trk_code[*] trk_delay[*] trk_slip[*]}]
set_input_delay {*}$outside -min 0.0 $tracking_inputs
set_input_delay {*}$outside -max 3.9 $tracking_inputs
set_output_delay {*}$outside -min 0.0 [get_ports trk_ready]
set_output_delay {*}$outside -max 3.9 [get_ports trk_ready]

# Soft outputs
set soft_outputs [get_ports {soft_valid soft_user[*] soft_i[*] soft_q[*] soft_erasure soft_slip[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports soft_ready]
set_input_delay {*}$outside -max 4.3 [get_ports soft_ready]
set_output_delay {*}$outside -min 0.0 $soft_outputs
set_output_delay {*}$outside -max 4.3 $soft_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs

# Scan ports, idle in this mode, get the tester's 40% of the period as in shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_in
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_out
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_out[8]}]

# Asynchronous inputs and crossings, each bounded by one ring_clk period. The inputs get a
# delay of 0 on their own clock so that they are timed at all; the bound replaces the cycle.
set crossing_bound $ring_clk_period

# rst_n and ring_rst_n are asserted at any time and released through their reset synchronizers.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_in_node is tied per instance by the chip and does not change while the ring runs.
set_input_delay {*}$ring_outside 0.0 [get_ports {ring_in_node[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {ring_in_node[*]}]
set_false_path -hold -from [get_ports {ring_in_node[*]}]

# clk and ring_clk are asynchronous. Configuration crosses by a toggle handshake through
# synchronizers, and its data is held until the far side has taken it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge returns the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
