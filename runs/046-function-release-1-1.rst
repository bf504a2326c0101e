Run 046: function of the release 1.1 RTL on both builds
=======================================================

The RTL of commit 15e0a92 (the engine of run 032 and the despreader's passes of two users) was
run through sign-off's function checks on both configurations, each into a folder of its own:
``--only lock,design,bench,coverage,mutants,faults`` and ``--only gatesim,size`` on
signoff/mud_top.toml, and ``--only lock,design,bench,coverage,mutants,gatesim,size`` on
signoff/mud_top_sky130.toml. ``make schedule`` and ``make gate-compare`` ran on the same RTL.

=========================================  ==========================  ==========================
figure                                     IHP, 8.68 ns                sky130, 13.02 ns
=========================================  ==========================  ==========================
bench runs (sign-off items)                12 of 12 (16 of 16)         12 of 12 (16 of 16)
``bench_cycles_per_set``                   2,353                       2,353
``bench_latency_cycles`` (workload)        12,804                      8,999
worst latency (``solve_wait``)             13,322                      9,492
solve_wait: waits, longest                 0, 0 cycles                 5, 287 cycles
queue part: latency, waits, longest        13,325, 2, 2,753 cycles     9,495, 2, 2,769 cycles
line and branch coverage                   98.6%, 97.4%                98.6%, 97.4%
mutants caught, all and control            27 of 30, 16 of 20          27 of 30, 16 of 20
faults                                     3 of 3                      not configured
gate simulation, synthesized netlist       12 runs from 4 starts each  12 runs from 4 starts each
gate simulation, routed netlist            12 runs from 4 starts each  none (listed)
logic cells (sign-off ``size``)            81,391                      59,240
goals                                      not run                     3 of 3 (2,432 included)
=========================================  ==========================  ==========================

The routed netlist that the IHP gate simulation read is that of the trial layout of run 047,
whose outline is provisional. The specification's model expected no counted wait at either
clock in ``solve_wait``, with the longest about 19 cycles at 76.8 MHz. The RTL counts five at
76.8 MHz, of up to 287 cycles, because its chain from one solve to the next is 2,351 cycles
against the model's 2,295, while the latency stays 748 cycles under its limit.

``make gate-compare`` passes: both workload runs pass on the synthesized netlists at their own
line rates, and their 192 soft transfers are bit-identical::

    build/checks/gate/sky130.log: 192 soft transfers, FIGURE latency_cycles 8999 FIGURE sample_hold_cycles 49, BENCH PASS, exit 0
    build/checks/gate/ihp.log: 192 soft transfers, FIGURE latency_cycles 12804 FIGURE sample_hold_cycles 49, BENCH PASS, exit 0
    GATE COMPARE PASS: 192 soft transfers equal

With every run passing at 13.02 ns, the reference's rows for its goals, bench runs, coverage,
mutants, synthesized-netlist simulation and the gate comparison left signoff/pending. The one
row left is its routed netlist, which the reference does not have. The first sign-off of the
reference's coverage and mutants failed only on those stale rows ("nothing fails under the
pending row"), which were then removed; the goals were run again with the new goal of 2,432
cycles a set and pass.

Survivors of the mutants check are listed in tb/README.rst with the test that would catch each.
Five lie in the new engine and one in the sky130 memory wrapper of ``u_vector``; none has a
proof. Not run: the mutants of the sky130 configuration after the goal was added (the draw does
not depend on goals), and the equivalence and register checks, which need the layout.

The same checks ran again on the RTL as it now stands (commit 6f2989c, with the despreader's fix
of run 045): on the IHP configuration lock, design, bench, coverage, mutants and faults pass and
gate simulation passes 24 of 24 (the routed netlist again that of run 047's trial layout), and on
the sky130 configuration lock, design, bench, coverage, mutants, size and goals pass with gate
simulation open only on its listed routed netlist. Every figure and the list of survivors are as
above.
