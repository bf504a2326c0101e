# mud_top on sky130: the reference build, synthesized only, for function and size.
include = "signoff/mud_top_sky130.limits.toml"
design = "designs/mud_top_sky130.json"

[files]
synth = "build/mud_top_sky130/synth/mud_top.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Port budgets of the reference: the same interfaces and budgets as the IHP block, in sky130's cells.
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

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]

[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Release 1.1's engine target, 5% under the set period of 2,560 cycles at 76.8 MHz (specification,
# Engine of release 1.1)
[[goal]]
figure = "bench_cycles_per_set"
max = 2432
