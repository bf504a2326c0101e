# Auburn-MUD multiuser detector, IHP SG13G2 implementation: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 instances, SRAM macros aside

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Functional: core clock 115.2 MHz, ring clock 20 MHz (asynchronous). Scan shift: 25 MHz on both clock ports.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets, functional mode, counted from the mean clock arrival at the registers.
# Each interface's budget holds for all of its ports, in both directions.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
against = "mean"

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
against = "mean"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

# Scan shift: the tester side takes 40% of the 25 MHz period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

# Drivers and loads: the chip's clock buffers on the clock ports, mid-size cells and a short wire elsewhere.
[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and latency, from the top-level testbench's FIGURE lines.
[[goal]]
figure = "bench_cycles_per_set"    # 16-user symbol set every 3,840 core cycles (60 cycles a chip)
max = 3840

[[goal]]
figure = "bench_latency_cycles"    # soft outputs within four symbol periods of a symbol's last sample
max = 15360

# Outline, set at RTL freeze: 3:2, with standard cells and macros at 53% of the core.
# Release 1.1's frozen RTL, 1,564,185 um2 of cells after tree, repair and ECO with 838,053 um2
# of macros, gives a core of 2,608.32 x 1,738.80 um in a die of 2,613.12 x 1,746.36 um.
[[goal]]
figure = "die_area_um2"
max = 4564000
