# Auburn-MUD multiuser detector, sky130 reference build: synthesized only, at 76.8 MHz.
kind = "block"
kit = "sky130hd"
cells = 60000                      # ceiling: twice the planned 30,000 instances, SRAM macros aside

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# The reference keeps its carrier's rate at 76.8 MHz (40 cycles a chip), from the top-level testbench's FIGURE lines.
[[goal]]
figure = "bench_cycles_per_set"    # 16-user symbol set every 2,560 core cycles
max = 2560

[[goal]]
figure = "bench_latency_cycles"    # soft outputs within four symbol periods of a symbol's last sample
max = 10240
