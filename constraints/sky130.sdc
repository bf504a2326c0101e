# mud_top, sky130 reference at 76.8 MHz

set clk_period 13.02
set ring_clk_period 50.0
set clock_driver sky130_fd_sc_hd__buf_8
set port_driver sky130_fd_sc_hd__buf_2
source constraints/func.sdc

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
