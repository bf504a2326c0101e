Run 027: the solve-wait run checks its stimulus
===============================================

The ``solve_wait`` run of release 1.0.1 failed with "no solve waited for a
factorization" when no timed set's spacing came more than 100 cycles above the
fastest one. Release 1.1's engine must fit a solve, an estimate and a
factorization into one set period, and such an engine need not wait at line
rate on either build (the specification's engine counts no wait), so the run
would have failed a design that meets its targets.
Because the testbench is held fixed through the engine change, the check had
to go before that.

The run now checks what it sends. The case must hold at least one timed set
(one user at its largest delay) whose previous set has 15 or more users ending
on one sample, and the tracking of every set from 1 on must start only after
sample 128s - k has been accepted, with k = 2 at 8.68 ns and 3 at 13.02 ns. The
existing check that the tracking ends before sample 128s is due stays. The wait
count and the longest wait are printed as ``FIGURE solve_waits`` and ``FIGURE
solve_wait_cycles``, which sign-off takes as ``bench_solve_waits`` and
``bench_solve_wait_cycles`` and which no goal reads. Latency stays the
requirement, as in every line-rate run.

Runs
----

``signoff run --only lock,design,bench`` with each configuration, on commit
ae4a473. The release RTL at 8.68 ns prints::

    6 timed sets, 5 of them after a set with 15 users ending on one sample
    tracking of each set started at least 1 cycles after sample 128s - 2 was accepted
    tracking of each set complete at least 13 cycles before its first sample was due
    FIGURE latency_cycles 14246
    FIGURE solve_waits 5
    FIGURE solve_wait_cycles 998
    BENCH PASS

The same bench binary, run by hand on the stimuli that must fail::

    +early_tracking: BENCH FAIL solve_wait: tracking of 14 of 14 sets started before
                     sample 128s - 2 was accepted (first set 1, at worst 3810 cycles early)
    +case=workload:  BENCH FAIL solve_wait: case has 12 timed sets, 0 of them after a set
                     with 15 users ending on one sample; the run needs both

With the tracking one set early the latency (14,246) and the waits (5, by up
to 998 cycles) do not change, as the specification's count of the schedule
says: the tracking phase alone cannot hold up a solve at line rate.

===================================  ==================  ==================
figure                               release 1.0.1       this run
===================================  ==================  ==================
IHP, bench items passed              16 of 16            16 of 16
IHP, ``solve_wait`` latency          14,246              14,246
IHP, waits and longest wait          5 of 6, 998         5 of 6, 998
IHP, workload latency, set spacing   13,238, 3,532       13,238, 3,532
sky130, bench items passed           8 of 16             8 of 16
sky130, ``solve_wait`` latency       18,476              18,476
sky130, waits and longest wait       5 of 6, 8,073       5 of 6, 8,073
===================================  ==================  ==================

At 13.02 ns the same eight runs fail as before, with the same messages, and
the rows of signoff/pending are unchanged. The solve-wait run there also
reports one set's tracking 76 cycles late, because smp_ready held a sample
back behind the slow engine. ``make schedule`` still passes its three runs and
prints the new figures. The mutants check on the new testbench passed with the
same seven survivors (run 028).

Not checked
-----------

No engine that never waits exists yet, so the run has not been seen to pass
with zero waits. ``signoff run --only gatesim`` ran the new testbench on both
synthesized netlists. On the IHP netlist all twelve runs pass from every
start (128 s), and ``solve_wait`` prints the same latency and waits. On the
sky130 netlist the same eight runs fail on latency from every start (154 s),
as signoff/pending lists. The IHP layout was not rebuilt for this run, so the
routed netlist's gate-level runs and the rest of sign-off were not repeated.
