Run 025: release 1.0.1
======================

Release 1.0.1 was built from a clean checkout of commit 75bce4c with an empty build folder. ``make
signoff-record`` rebuilt synthesis and the layout to the ECO's GDS (15 minutes on 8 threads),
wrote the hand-off views, and ran ``signoff run --record`` with every check but DRC (30 passed).
Its runs/signoff.csv is commit 4f94653. On the same build at that commit, ``make signoff
SIGNOFF_FLAGS=--release`` wrote the views again, ran the own checks and both configurations::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  drc          3 of 3 items passed, 3198 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 3215 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 66 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mud_top: 32 passed; not applicable: frozen, levels

The kit's extra rules ran on the same layout in run 024. The sky130 configuration ended
``SIGNOFF PARTIAL mud_top_sky130``, open on bench, coverage, mutants, gatesim and goals, all in
the pending list (run 023).

The layout is not release 1.0's. Every input now has a buffer beside its pin (run 022), which
moved the placement. Its DEF equals that of the build in the working folder that the views were
first committed from, apart from the header, and a later clean build with the supply connection
of the two new pin buffers (commit 826cc2b) gave the same DEF and the same GDS apart from its
dates.

Sign-off by mode and corner
---------------------------

======  ================  ==========  ==========
Mode    Corner            Setup       Hold
======  ================  ==========  ==========
func    slow, 1.08 V      +0.338 ns   +0.211 ns
func    typical, 1.20 V   +2.491 ns   +0.140 ns
func    fast, 1.32 V      +3.186 ns   +0.098 ns
shift   slow, 1.08 V      +20.45 ns   +0.211 ns
shift   typical, 1.20 V   +21.71 ns   +0.140 ns
shift   fast, 1.32 V      +22.41 ns   +0.098 ns
======  ================  ==========  ==========

Release 1.0 against 1.0.1
-------------------------

=============================================  ===================  ===================
figure                                         release 1.0          release 1.0.1
=============================================  ===================  ===================
setup slack, slow                              +0.236 ns            +0.338 ns
hold slack, fast                               +0.097 ns            +0.098 ns
cells placed                                   95,188               95,574
utilization                                    52.9%                53.0%
power, workload                                52.2 mW              52.6 mW
static drop, fed on every pin                  0.08% / 0.04%        0.05% / 0.04%
static drop, end-fed                           0.23% / 0.20%        0.20% / 0.19%
current density, worst                         28%                  24%
clk insertion / skew, flow's extraction        1.793 / 0.275 ns     1.847 / 0.266 ns
clk insertion / skew, sign-off's extraction    1.963 / 0.259 ns     2.258 / 0.477 ns
timing models                                  slow, fast           slow, typical, fast
largest input load, clocks aside               258 fF               9.3 fF
=============================================  ===================  ===================

The skew under sign-off's extraction is the one figure that got worse. The latest registers
hang on leaf buffers at the far end of one long branch net (``clknet_13_5__f_clk``, about
0.3 pF), whose slew grows with the via resistance that sign-off's extraction uses. It is within
the bound of 0.6 ns, sign-off's port skew check passes (0.304 ns against 0.5), and the tree was
not rebuilt for it.

Own checks on this layout
-------------------------

==============================================  ===============================================
Check                                           Result
==============================================  ===============================================
``make handoff-check``                          both SDCs clean
``make model-check``                            108 slacks within 20 ps, at most 3 ps apart
``make netlist-spef-check``                     the same names, three SPEFs
``make check-floorplan``                        80 passed, 0 failed
``make clock-report``, tree before routing      2.054 ns, skew 0.249 ns (slow)
``make clock-report``, ECO's routed database    1.847 ns, skew 0.266 ns (slow); 0.913 ns,
                                                0.172 ns (fast)
the same with sign-off's SPEFs                  2.258 ns, 0.477 ns (slow); 1.210 ns, 0.287 ns
                                                (fast)
``make reset-check``                            pass
``make crossing-check``                         835 phases, pass
``make two-node-check``                         pass
``make scan-check``                             9 chains (1,254, 1,255 x 7, 151), pass
``make current-check``                          23.9% of the limit at worst
``make ir-end-fed``                             0.20% on VDD, 0.19% on VSS (pass)
``make gate-compare``                           192 of 192 soft transfers equal; fails, since
                                                the reference's run misses its latency at its
                                                own rate (listed), so ``make signoff`` ended
                                                with status 2 after 84 minutes
==============================================  ===============================================

Not run
-------

The extra DRC rules are in run 024. Density rules were not run, as the block has no fill. The
clock report with sign-off's SPEFs was run on the working folder's build, whose DEF equals this
one.
