# mud_top on IHP SG13G2: the implementation's part of the sign-off configuration.
include = "signoff/mud_top.limits.toml"
design = "designs/mud_top.json"
patience = 3

# The layout that is signed off: the routed block after its timing ECO. The ECO reads the
# extraction of a run on the routed block before it (-D variant=base). A build of the flow
# elsewhere is judged with -D build=FOLDER.
[vars]
variant = "eco"
build = "build/mud_top"

[files]
synth = "$build/synth/mud_top.v"
def = "$build/flow/results/ihp-sg13g2/mud_top/$variant/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/mud_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan ports carry no functional data; in func they get the tester's share of the period, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]

# Resets: asserted asynchronously, released through two-stage synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, released by reset synchronizers: rst_n on clk, ring_rst_n on ring_clk, and the two together (low only while both are) on clk for the status loop; ring_rst_n also enters a two-stage synchronizer in clk as the ring-alive flag"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode bypasses the reset synchronizers so that shifting does not clear a domain; the tester holds both resets high"

[[crossing]]
scheme = "static"
from = ["ring_in_node"]
reason = "node number tied off per instance by the chip"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_toggle", "u_config_crossing.acknowledge", "u_config_crossing.copy_wanted",
        "u_config_crossing.status_toggle", "u_config_crossing.status_acknowledge"]
reason = "toggle and level handshakes of the configuration and status copies"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_enable", "u_config_crossing.held_mask", "u_config_crossing.held_sigma2"]
reason = "held configuration, captured into the core's shadow only after the synchronized request toggle has changed and applied three cycles later only if the ring-alive flag stayed high, so a ring reset that clears it under the capture discards the copy"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.snapshot_set_count", "u_config_crossing.snapshot_flags", "u_config_crossing.snapshot_slip_count"]
reason = "status words, loaded by the ring only after the synchronized status toggle has changed; the core changes them only while its toggle equals the ring's synchronized acknowledge, so never while the ring may load them, and they have no reset and take counts a cycle old, so a core reset changes none of them under a load either"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# Hand-off views, committed in handoff/ and written again by make handoff from the layout above
[[rebuilt]]
committed = "handoff/mud_top.lef"
built = "$build/handoff/mud_top.lef"

[[rebuilt]]
committed = "handoff/mud_top_slow.lib"
built = "$build/handoff/mud_top_slow.lib"

[[rebuilt]]
committed = "handoff/mud_top_fast.lib"
built = "$build/handoff/mud_top_fast.lib"

[[rebuilt]]
committed = "handoff/mud_top_typ.lib"
built = "$build/handoff/mud_top_typ.lib"

[[rebuilt]]
committed = "handoff/func.sdc"
built = "$build/handoff/func.sdc"

[[rebuilt]]
committed = "handoff/shift.sdc"
built = "$build/handoff/shift.sdc"

# The worst latency of any bench run, the directed solve_wait run included, held to the same four
# symbol periods as the workload's figure, which the limits hold.
[[goal]]
figure = "bench_max_latency_cycles"
max = 15360

# Release 1.1's engine target, 5% under the reference's set period of 2,560 cycles, so that the
# same RTL keeps the carrier's rate on both kits (specification, Engine of release 1.1)
[[goal]]
figure = "bench_cycles_per_set"
max = 2432

# The pivot loop's assertion: a register ahead of the result path's first stage, and job A of a
# pivot pair reading r[j] without its hold. Outputs stay bit exact in both.
[[fault]]
patch = "tests/faults/result_stage_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_hold_removed.patch"
fails = "bench"

# The pivot-slot checks: the result path taking the highest lane first instead of the lowest.
[[fault]]
patch = "tests/faults/highest_lane_first.patch"
fails = "bench"

# The queue case in the solve-wait run: a despreader pass writing both of its users' matched-filter
# outputs to the word of its second user, so the first user's word keeps the output of four sets
# earlier. Every set of 16 users on one sample is despread in such passes.
[[fault]]
patch = "tests/faults/write_to_last_user.patch"
fails = "bench:run/test=solve_wait"

# The same fault, run on the queue part alone: the solve-wait case's own queue of 15 users fails
# first in the run above and stops it before the queue part.
# The status snapshot cleared by the core reset again: the crossing bench's status sweep finds core
# resets that clear it inside the setup and hold window of the ring edge that loads it.
[[fault]]
name = "status_snapshot_reset"
patch = "tests/faults/status_snapshot_reset.patch"
command = "make crossing-check CROSSING_DIR=build/checks/crossing_fault"
says = "CROSSING FAIL"

[[fault]]
name = "queue_part_alone"
patch = "tests/faults/write_to_last_user.patch"
command = "make bench-one BENCH_TEST=queue"
says = "BENCH FAIL queue"
