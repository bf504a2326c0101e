Run 012: clock tree cells, Liberty release and the gap in the macro pairs
=========================================================================

Runs 008 to 011 left three faults: 36 router violations, an insertion delay of 2.863 ns against
2.7 ns, and no sign-off timing. This run (commit 7e5d4dd, build ``r2``) mends the first two.

Router violations
-----------------

All 36 violations were shorts between VDD and VSS on Metal4, on one line at y = 542.14 um from
x = 1,208 to 1,370 um::

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (1300.1300, 542.1400) - (1302.2400, 542.1400) on Layer Metal4

That line is the shared edge of ``u_vector`` (256x48, R0) and ``u_factor1`` (256x64, MX). The
two macros place their Metal4 supply pins at different x, so where they abut a VDD pin of one
touches a VSS pin of the other. The west pair has two equal macros, whose pins meet their own
net. The floorplan now leaves one row (3.78 um) between the macros of each pair, and the
floorplan check holds that gap. Detailed routing then ended with no violation.

Liberty release
---------------

Sign-off times with the flow platform's standard-cell Liberty (release 0.1.3), while synthesis
and the clock report read the kit's libs.ref (release 0.1.4). On one placed block the tree
builder's tree read 3.717 ns against the kit's release and 2.712 ns against the platform's.
Synthesis, the clock report and the netlist simulations now read the platform's release.

Clock tree
----------

The tree was rebuilt on the placed database in separate sessions, each with both corners
loaded, and measured at the slow corner over the 10,049 register clock pins with estimated
parasitics. The latest path had 25 to 30 stages of mostly fanout-one buffers, about 0.12 ns
each, so the fix was fewer and faster stages.

==================================================  =========  ====  ==========
Tree builder options                                Insertion  Skew  Tree cells
==================================================  =========  ====  ==========
own picks, 200 um (the flow's setting)              2.712      0.33  2,539
buf_16 root and tree, 400 um                        2.442      0.45  1,899
buf_16 root, 400 um                                 2.446      0.37  2,108
buf_16 root, inv_16 tree, 300 um                    2.043      0.36  2,102
buf_16 root, inv_16 tree, 400 um                    1.907      0.37  1,984
inv_16 root and tree, 400 um                        1.853      0.42  2,070
buf_16 root, inv_16 tree, 500 um (taken)            1.784      0.37  1,960
==================================================  =========  ====  ==========

After repair and routing, ``make clock-report`` on the routed database with its extracted
parasitics gave:

======  ==============  ========
Corner  Insertion (ns)  Skew
======  ==============  ========
slow    1.849           0.507
fast    0.871           0.252
======  ==============  ========

The hand-built trunk of the plan was not built, because the builder's tree meets the budget.

Sign-off timing
---------------

``signoff run --only slack`` on this routed block failed::

    fail setup/func/slow_1p08V_125C: -0.55302 ns (at least 0),
      u_solve_engine.return_pipe[65]$_DFF_PP0_/Q to u_solve_engine.g_lane[6].u_lane.vector[61]$_DFFE_PP_/D;
      25 of 20946 endpoints miss, by 8.502 ns in all

The flow's own final report gave +0.20 ns. The failing paths run through small cells on long
nets (an ``sg13g2_inv_1`` into 198 fF took 1.31 ns). Sign-off's SPEF has a capacitance unit of
1.12 pF at the slow corner and 0.88 pF at the fast one, so it reads every net 12% heavier than
the flow's estimates, which repair had aimed at. Run 013 takes that up.
