Run 026: the solve's schedule step by step
==========================================

The schedule probe counts the solve's cycles by the engine's step index
(``tests/schedule_probe.sv``). The index advances in the cycle that launches a
step, so count k holds program step k - 1 together with the wait for the
engine to go quiet after it, and count 0 holds the solve's start. The script
that groups the counts (``scripts/schedule_figures.py``) had taken count k as
step k, which moved one step into each neighbouring group. The solve's total
was right, but the forward solve's row of the specification held the load of
y[p-1] and z - Y y[p-1] without the forward solve itself.

The script now maps each count to its step and prints every step. ``make
schedule`` was run again on the release RTL at 8.68 ns (commit 0f257c8 with
the script change). Every set after the first two takes the same cycles in the
throughput, workload and solve-wait runs, and the figures equal run 023's
apart from the grouping:

==  =========================================  ======
#   solve step                                 cycles
==  =========================================  ======
0   start and load of y[p-1]                   39
1   b = z[p] - Y[p] y[p-1]                     117
2   forward y[p]                               134
3   backward x[p]                              134
4   g = y[p-1] - Y[p]^T x[p]                   117
5   backward x[p-1]                            134
6   h = y[p-2] - Y[p-1]^T x[p-1]               117
7   residual, C[p-1] x[p-1]                    117
8   backward x[p-2]                            134
9   residual, R0[p-2] x[p-2]                   117
10  load of xhat[p-3]                          37
11  residual, C[p-2]^T xhat[p-3]               117
12  correction, forward                        134
13  correction, backward and final estimate    139
==  =========================================  ======

======================================  ==========  ==========
part                                    run 023     this run
======================================  ==========  ==========
forward solve, with y[p-1] and b        156         290
backward solves and Y^T products        636         636
residual, correction, final estimate    795         661
solve                                   1,587       1,587
======================================  ==========  ==========

Factorization (Y 641, S 603, Cholesky 699), engine per set (3,530) and
estimate (295 to 300) are unchanged. The runs print 3,532 cycles a set
(throughput), latency 13,238 (workload) and 14,246 (solve wait), as in run
023. The specification's table takes the new rows. The six triangular solves
(134 cycles each) and the six dense steps (117 each) are what release 1.1's
engine change has to shorten.

The grouping was found by a cycle-level reading of the engine's sequencer
against the probe; the probe itself is unchanged. The figures are a
measurement, not a check, and nothing in CI or sign-off reads them.
