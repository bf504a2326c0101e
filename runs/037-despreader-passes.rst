Run 037: despreader passes of up to three users
===============================================

The despreader of release 1.1 serves up to three ready users of one set in one pass, as the
specification gives it (section Engine of release 1.1, Means). The release engine is unchanged
in this run, so the figures show the despreader alone. The RTL is commit 3d889ad, the probe and
the unit entry commit dcc93a2.

Design
------

A set starts as before with its status word. The zero outputs of the inactive users follow at once,
one write each, since no user is ready that early in a normal set. A pass then takes the pending
user with the smallest delay once it is ready and, in user order, up to two more ready users whose
delay is at most three above it. Each user of the pass has its own code register and pair of sums,
and each sum is written to ``u_vector`` on its own.

The choice of the pass is registered in five steps (the smallest delay by elimination over bits
6 to 3 and then 2 to 0, the first user, the window of delays, the partners). Readiness enters
only the last step, so users of equal delay always become ready for the same pass and the pass
starts one cycle after its last sample is counted, as in release 1.0.1. A pass removes its users
from the pending mask when it starts, and the five stale cycles are counted off before the next
pass can start. The steps therefore never delay a pass in the middle of a set.

Both pair sums are registered, the aligned one (E[k] + O[k] or O[k] + E[k + 1]) and the one with
the held sample for the other parity, so the accumulate path is a multiplexer and one 20-bit add.
To keep the count of 70 + 2n + ceil((d_max - d_min) / 2) cycles, the sample reads start in the
cycle in which the last code returns. The despreader is first at the code arbiter, and an
assertion fails the run if a code is still missing at the first chip. ``PASS_USERS`` (default 3)
sets the pass size, and ``make units`` now also synthesizes it at 2.

Pass cycles
-----------

``make despread-passes`` binds ``tests/despread_probe.sv`` into the despreader and times each pass
from its selection to its last write, less the cycles in which one of its requests waited at an
arbiter (the engine goes first at ``u_vector``). It fails when a pass differs from the formula.
Five bench runs at 8.68 ns give::

    1 users, spread 0: 72 cycles, 840 passes
    2 users, spread 0: 74 cycles, 37 passes
    2 users, spread 1: 75 cycles, 13 passes
    2 users, spread 2: 75 cycles, 20 passes
    2 users, spread 3: 76 cycles, 21 passes
    3 users, spread 0: 76 cycles, 70 passes
    3 users, spread 1: 77 cycles, 2 passes
    3 users, spread 2: 77 cycles, 7 passes
    3 users, spread 3: 78 cycles, 6 passes

Every pass agrees with the formula, and so do the 991 passes of the same runs at 13.02 ns, where
the bench fails on latency as listed. The queue part of ``solve_wait`` takes its 16 users at delay
127 as five passes of 76 cycles and one of 72. A copy that reads one pair more than needed fails
the target on every pass of the throughput run.

Bench
-----

``signoff run signoff/mud_top.toml -j 3 --only bench`` and the same on
``signoff/mud_top_sky130.toml``, before (main, 1a61578) and after:

=========================================  ======================  ======================
figure                                     before                  after
=========================================  ======================  ======================
IHP bench, sign-off items passed          16 of 16                16 of 16
IHP workload latency                       13,238                  13,238
IHP solve-wait latency, waits              14,246, 5 of 6 (998)    13,546, 5 of 6 (296)
IHP queue latency, waits                   14,331, 7 of 10         13,631, 2 of 10
                                           (2,548)                 (1,848)
sky130 runs failing on latency             8 of 12                 8 of 12
sky130 workload latency                    18,478                  18,478
sky130 solve-wait latency, waits           18,476, 5 of 6 (8,073)  18,476, 5 of 6 (8,073)
sky130 queue latency, waits                18,478, 9 of 10         18,478, 9 of 10
                                           (9,583)                 (9,583)
sky130 stress latency                      12,569                  12,525
=========================================  ======================  ======================

At 8.68 ns a queue of 16 users now ends 700 cycles earlier (452 cycles against 1,152), and the
latency falls by as much. At 13.02 ns the queued sets are despread 700 cycles earlier as well
(set 5 of the queue part at cycle 68,259 against 68,959), but the release engine needs 3,532
cycles a set against 2,560, so the solves wait for the engine (9 of 10 in the queue part) and
the latency stays. The schedule model agrees. Its timeline with the release engine and three
users a pass, called from Python, gives 13,546 at 30 cycles a sample (5 waits up to 298) and
18,459 at 20 for every pass size. With ``PASS_USERS=2`` the twelve IHP runs also pass, with a
solve-wait latency of 13,756 and a queue latency of 13,771.

Coverage and mutants on IHP pass (``-j 3 --only coverage`` and ``--only mutants``). The four
mutants drawn in the despreader are caught, and the six survivors lie in other units. The
uncovered lines of the despreader are the waits for a grant in the status write and the code
reads. On the synthesized netlist of the block, ``--only size,gatesim`` passes size and all
twelve runs from three random starts and from all ones. Its item for the final netlist fails,
since no layout was routed.

Cells and timing
----------------

Each figure is the logic count of synthesis with the flow's options at the slow corner (``make
units`` and ``make synth``), buffers and ties aside.

==================================  ==========  =======  ===========================
build                               logic       flops    added to release 1.0.1
==================================  ==========  =======  ===========================
despreader alone, release 1.0.1     1,962       170
despreader alone, three users       4,646       575      2,684 (estimate 1,610)
despreader alone, two users         3,846       457      1,884 (estimate about 890)
mud_top, release 1.0.1              74,233      10,190
mud_top, three users                77,155      10,595   2,922
mud_top, two users                  76,595      10,477   2,362
==================================  ==========  =======  ===========================

Three users cost 800 cells more than two in the unit and 560 in the block. At ``PASS_USERS=1``
the unit has 2,807 logic cells, so the choice by smallest delay, the registered pair sums and the
held sample take 845 cells, where the estimate counted 16 flops (about 190 cells) for the
choice. The second user adds 1,039 cells with the window and the partner logic, and the third 800,
mostly its code register with load and shift and its two adders with enable. With the other items
of the estimate (5,117 cells) the block would reach about 82,270 logic cells with three users and
81,710 with two, both over the limit of 81,656.

We also tried a choice by scan, which finds the smallest delay and then the window in 32 cycles
over one multiplexed delay, during the pass before. It passes the twelve IHP runs with the same
latencies and takes 332 cells less in the unit at three users and 376 at two, but only 10 less in
the block (77,145), and it starts the first pass of a set up to 28 cycles late when its users are
already ready. It was not kept.

Synthesis of the block meets 8.68 ns by its estimate of the layout with 0.17 ns to spare, and
its latest path lies in the engine. Alone, the despreader meets it with 0.02 ns at three users and
0.35 ns at two (release 1.0.1, 1.36 ns). ``make place`` at 3 threads then gave, with scan flops,
5% OCV and 260 ps of uncertainty at the slow corner and ideal clocks, and hold at the fast corner
before any hold repair (run 005, 0.623 and -0.664 ns)::

    tns max 0.000
    wns max 0.000
    worst slack max 0.562
    worst slack min -0.673

The despreader's worst setup endpoint after the repair is the first elimination step, at +0.871 ns
(from ``u_window_sequencer.despread_sets`` through the delay table). By its estimate of the layout,
the sky130 synthesis misses 13.02 ns by 0.10 ns on an engine path (lane to ``stage_one_value``),
where release 1.0.1's netlist met it with 0.14 ns. The despreader is not on that path.

Bad inputs
----------

==========================================  ===============================================
copy of the despreader                      result
==========================================  ===============================================
window of 7 samples instead of 3            solve_wait, throughput, long_stall and
                                            backpressure fail on a soft output
held sample not used                        the same four runs fail on a soft output
no wait for the five stale cycles           six runs pass at seed 1, the workload also at
                                            seeds 2 to 9
==========================================  ===============================================

The stale cycles matter only when a set starts with users already ready. The choice is then
empty of partners for a few cycles, which costs latency and never takes a wrong user, because the
pending mask of the set before was empty. After power-up the steps hold random values until the
first set starts, and the wait is what keeps such a pass from starting.

Not checked
-----------

No clock tree, routing or sign-off timing was run, nor any equivalence check, so the final
netlist, hold and the despreader's paths after the clock tree are open. The placement is not
committed. Two users a pass were run on the IHP bench and synthesized, but not placed, not run
on the sky130 bench and not put through coverage or mutants. No sky130 coverage, mutants or
gatesim were run. The pass size stays at three until the count is decided.
