Run 023: the reference at its own line rate, and the schedule of the release RTL
=================================================================================

The testbench used to offer a sample every 30 clk cycles whatever ``+period_ns`` said. Sign-off
runs the sky130 configuration at 13.02 ns, so the reference was fed at two thirds of its line
rate and passed every run. The bench now takes the sample spacing from the period (260.42 ns a
sample, rounded to whole cycles) and the latency limit from four symbol periods (512 samples),
and prints both at the start of each run. The solve-wait run's latest tracking phase follows
the spacing too: a set's 16 transfers take 48 cycles, so it starts once sample 128s - 2 (at 30
cycles) or 128s - 3 (at 20 cycles) is accepted. The sky130 configuration now has the solve-wait
run, so both have the same twelve runs.

At 8.68 ns nothing changed: the bench's runs before and after the change gave the same FIGURE
lines and verdicts, and a scratch monitor that hashed every port at each clock edge gave equal
hashes in all twelve runs. At 13.02 ns the reference misses its rate, as expected of release
1.0's engine:

==================  ====================  ==========================================
run                 verdict at 13.02 ns    figures and first failure
==================  ====================  ==========================================
workload            fail                  latency 18,478 against 10,240
throughput          pass                  3,532 cycles a set (goal 2,560)
slips               fail                  latency 14,505
stress              fail                  latency 12,569
backpressure        pass
core_reset_odd      fail                  latency 18,478
core_reset_even     fail                  latency 18,478
ring_reset          fail                  latency 18,478
ring                pass
lookahead           fail                  latency 18,478
long_stall          pass
solve_wait          fail                  latency 18,476; tracking of set 11 76 cycles
                                          late, because smp_ready held a sample back
==================  ====================  ==========================================

Every failing run still reaches its end: all 192 soft outputs are compared and bit-exact, and
the figures are printed. From sign-off (``signoff run signoff/mud_top_sky130.toml --only
lock,design,bench,coverage,mutants,gatesim,size,goals``)::

    FAIL  bench        8 of 16 items passed, 41 s
    FAIL  gatesim      4 of 13 items passed, 259 s
    FAIL  goals        0 of 2 items passed, 0 s
            fail bench_cycles_per_set: 3532 (at most 2560)
            error bench_latency_cycles: this run measured no figure bench_latency_cycles; ...
    ERROR coverage     1 of 2 items passed, 40 s
    ERROR mutants      0 of 1 items passed, 98 s

The latency goal has no figure because sign-off collects it only from a run that passes.
Coverage and mutants need a passing workload run. ``make gate-compare`` ran the workload on both
synthesized netlists, each at its own rate: 192 of 192 soft transfers equal, but it fails because
the reference's run fails. Each miss stands in ``signoff/pending`` with its figure. Nothing in the
bench or the limits was relaxed, and closing the gap is the engine change of the next release.

Schedule figures
----------------

The specification's schedule table came from a development bench of an earlier engine (3,537
cycles a set). ``make schedule`` now runs the top-level testbench on the release RTL with a probe
bound into the engine and the estimator (``tests/schedule_probe.sv``), which prints the cycles of
each estimate, factorization and solve. Sets after the first two take the same cycles in the
throughput, workload and solve-wait runs at 8.68 ns:

======================================  ==========  ============
part                                    run 006     this run
======================================  ==========  ============
Y[p]                                    640         641
S                                       603         603
Cholesky                                707         699
factorization                           1,950       1,943
forward solve                           140         156
backward solves and Y^T products        650         636
residual, correction, final estimate    800         795
solve                                   1,587       1,587
engine per set                          3,537       3,530
estimate                                (256)       295 to 300
======================================  ==========  ============

The same runs print 3,532 cycles a set (throughput), latency 13,238 (workload) and 14,246
(solve wait). The specification, the porting note and the testbench notes take these figures.
The probe reads the engine's state, so it runs on the RTL only, and it is a measurement, not a
check.

The three solve rows of this table are grouped one step off: the probe counts by the engine's step
index, which advances as a step is launched, and the grouping took the counts as program steps.
Their sum, 1,587, is right. Run 026 gives the corrected rows (290, 636 and 661).

Correction
----------

The late tracking of set 11 in the solve-wait run at 13.02 ns was not caused by ``smp_ready``.
The samples were on time (sample 1,407 at cycle 28,314). The estimate of set 10 ran from cycle
28,075 to 28,371 and took the code memory ahead of the code store, which comes last at that
arbiter, so the 16 transfers of set 11 took 135 cycles (28,276 to 28,411, 88 of them waiting for
a grant) against the 48 that the bench assumed. Run 029 gives the bound that the interface now
states for a set's transfers and the bench's new latest phase.
