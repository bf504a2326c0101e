Run 020: the whole pivot loop
=============================

The pivot-loop assertion of the engine counted from the pivot pair's entry into stage one of
the result path to the pivot unit's output. A register added ahead of stage one therefore
lengthened the loop without firing it (the stage-zero probe of run 016). The specification now
counts the loop from the cycle in which the lane of row j + 1 reads r[j] from the operand file
to the first cycle in which a read of the operand file can see r[j + 1], and the assertion
measures exactly that in every simulation. It arms each lane when its pair job is dispatched,
opens the loop on the scale read of r[j], and closes it when r[j + 1] reaches the operand file.
For the last row of a panel, which is not broadcast in that panel, it closes when r[j + 1] is
written into the lane. Each new longest loop is printed.

Cause and fix
-------------

On the signed-off RTL of run 019 the new assertion failed in every run with traffic, on pivot 1
of each set::

    [11636000] %Error: solve_engine.sv:1351: Assertion failed in mud_top_tb.dut.u_solve_engine:
    pivot loop longer than 14 cycles

A cycle-by-cycle trace of the workload run showed why. The first pivot arrives just before the
copier starts broadcasting row 0 into operand half 0, which takes 16 cycles. The preparation of
column 1, which opens half 1 to row 1, waited for the copier to go idle, so pivot 1 left the
pivot unit 12 cycles after the read of r[0] with its half still closed. It was written into
lane 1 only, and reached the operand file as the last entry of the copy of row 1, 33 cycles
after the read of r[0]. Pivots 2 to 15 were written straight into their half and took 14
cycles.

A column's half now opens once no lane reads it and the copier is not filling that same half,
and the fill state waits for the copier before it starts the next copy. Pivot 1 is then written
straight into half 1 (13 cycles). The copy of row 1 still follows the copy of row 0, so the jobs
of column 1 wait for it as before, outside the loop.

=================================================  ============  ============
Figure (bench on RTL, every run)                   Run 019 RTL   This RTL
=================================================  ============  ============
longest pivot loop, new definition                 33 cycles     14 cycles
pivot loop of pivot 1                              33 cycles     13 cycles
throughput, cycles per set                         3,539         3,532
worst latency, cycles                              13,238        13,238
bench runs passing                                 1 of 11       11 of 11
=================================================  ============  ============

The longest loop is 14 cycles in every run with traffic (the lane holds its last square in its
pipeline one cycle before the entry can enter the result path), 13 for pivot 1.

The probes
----------

Both probes are patches in tests/faults and [[fault]] entries of the sign-off configuration, so
that sign-off plants each in a copy and requires the bench to fail.

===================================  ======================================  ===================
Patch                                Old assertion                           New assertion
===================================  ======================================  ===================
``result_stage_zero.patch``          passes (3,647 cycles, latency 14,496,   fails in 10 of 11
(register after the lane select)     as in run 016)                          runs
``pivot_half_late.patch``            passes (the RTL of run 019)             fails in 10 of 11
(the old column rule)                                                        runs
===================================  ======================================  ===================

``signoff run signoff/mud_top.toml --only faults``: 2 of 2 items passed, 39 s. The ring run
has no traffic and runs no Cholesky, so it passes with either patch.

Layout of the changed RTL
-------------------------

The layout was rebuilt from an empty build folder, first at commit c368ecf and again at
45a998a, whose synthesized netlists are identical (the later RTL change only moved the
assertion's print). Both builds gave the same DEF apart from its header. Before the ECO,
sign-off's slack check read +0.237 ns of setup and +0.007 ns of hold, and the ECO put in 247
hold buffers. Sign-off on the ECO's layout, every check but DRC (``--out`` of its own):

======================================  ===============  ===============
Figure                                  Run 019          This layout
======================================  ===============  ===============
setup slack, func, slow                 +0.283 ns        +0.236 ns
hold slack, fast, both modes            +0.096 ns        +0.097 ns
setup slack, shift, slow                +20.30 ns        +20.42 ns
cells after synthesis (sign-off count)  79,844           79,653
cell area                               1,436,186 um²    1,436,517 um²
utilization                             52.9%            52.9%
wire length                             6.30 m           6.23 m
power on the workload, typical          52.2 mW          52.2 mW
clk insertion and skew, flow's          1.994 ns,        1.793 ns,
extraction (make clock-report)          0.215 ns         0.275 ns
======================================  ===============  ===============

Every other check passed as before. Mutant 29 (``stage_one_clipped`` stuck at 0) is now
caught by the saturation case. The draw of mutants follows the RTL's lines, so it changed
with this RTL, and one new survivor came up: lane 2, ``vector_valid[11]`` set instead of
cleared when the lane's vector is cleared. The same mutation on every index of lane 2 fails
the bench (11 of 16 items), so the survivor lies in that one entry, which the lane never reads between a clear and
its next write. The engine wins every arbiter, so no traffic at the ports can change that
order. This is an argument, not a proof.
