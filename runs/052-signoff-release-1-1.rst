Run 052: whole sign-off of the release 1.1 layout
=================================================

The layout of release 1.1 was built twice from clean checkouts with empty build folders, and
``make signoff`` ran on the second one. Every group of sign-off passes but ``goals``, which is
open on the die-area row of signoff/pending alone, and every project check passes.

Builds
------

=====  =========  ==================================================================  ==========
build  commit     what ran                                                            time
=====  =========  ==================================================================  ==========
A      313179c    ``make handoff``: synthesis, layout to the ECO's GDS, sign-off's    17 min 32 s
                  extraction and the hand-off views
A      d38a91c    model-check, handoff-check and netlist-spef-check on A's views
A      d38a91c    ``signoff run --record`` with every group that gives a main         12 min 41 s
                  figure (below)
B      d38a91c    ``make signoff`` from an empty build folder, stopped once the
                  layout was built, because the record had to be renewed first
B      e5ca4f3    ``make signoff`` on the same build folder                           4 h 49 min
=====  =========  ==================================================================  ==========

The views that build A wrote differ from release 1.0.1's, so they were committed first
(d38a91c). Commit e5ca4f3 adds only runs/signoff.csv, and no input of the layout changed between
313179c and e5ca4f3. Both builds gave the same ECO DEF, apart from its header
(``c3ebb226...`` without comment, date and version lines), and the same GDS apart from the dates
of its library and structures (16,687,367 records compared). The figures in runs/signoff.csv
come from build A, and the record check of build B compares with them.

The record was renewed because the recorded figures were release 1.0.1's (3,532 cycles a set,
79,653 synthesized cells), which the whole run's ``record`` group would have failed. The record
run took the groups lock, design, bench, size, structure, crossings, frozen, placement, macros,
grid, routing, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt, levels, goals and record. It left out coverage, mutants,
gatesim, equiv, rtl, lvs, faults and DRC, whose figures are not among the recorded ones. It wrote
22 figures::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL mud_top (not signed off): 22 passed; open: goals; not applicable: frozen, levels, record; not run: coverage, mutants, gatesim, equiv, rtl, drc, lvs, faults

Sign-off
--------

``make signoff`` on build B, without ``--release``, so that DRC ran the kit's extra rules too::

    PASS  rtl          7 of 7 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 16131 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 4.5634e+06 (at most 4.33e+06) [open: ...]
    PASS  faults       3 of 3 items passed, 54 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN mud_top (not signed off): 31 passed; open: goals; not applicable: frozen, levels

=================  =====================================================================
figure             value
=================  =====================================================================
setup, slow        +0.217 ns (func)
hold, fast         +0.091 ns
power, workload    53.3 mW, 15.3 mW of it in the clock tree
static IR drop     0.089% (1.07 mV) fed on every TopMetal1 pin; 0.21% (2.54 mV) end-fed
rtl                8,621 of 11,190 registers' next states proved, the rest by 64 random
                   runs of 20,000 cycles without a difference; 76 of 76 outputs proved
DRC                clean, main deck and the six extra decks, 16,131 s
=================  =====================================================================

The DRC took longer than run 024's 12,610 s, since the machine was shared with the record run,
the proofs of run 050 and two CI runs for the first hours.

Project checks of ``make signoff`` on build B:

=============================  ==================================================================
check                          result
=============================  ==================================================================
``handoff-check``              both mode SDCs read alone on the hand-off netlist and slow SPEF,
                               34 constraints, 2 clocks, check_setup clean
``model-check``                242 ports, 478 slacks at each corner; at most 5 ps (slow) and
                               4 ps (typical, fast) from the netlist
``netlist-spef-check``         0 names differ at three corners
``check-floorplan``            80 passed, placed utilization 51.59% in 51.09% to 52.13%
``clock-report``               after the tree 1.931 / 0.195 ns; routed 1.830 / 0.265 ns on the
                               flow's extraction, 2.011 / 0.238 ns on sign-off's
``reset-check``                400 clk and 400 ring_clk cycles with every control output known
``crossing-check``             pass
``two-node-check``             pass
``scan-check``                 9 chains of the routed netlist, 11,102 flops, flushed and patterned
``gate-compare``               192 soft transfers equal
``current-check``              1,257,278 segments and vias within their limits, 25.7% of the limit at worst
``ir-end-fed``                 52 feed points a rail, 0.21% at worst
=============================  ==================================================================

The sky130 configuration, ``--only lock,design,bench,coverage,mutants,gatesim,size,goals``,
passed every group but ``gatesim``, which is open on ``final/build`` alone, the listed row for
the routed netlist that the reference does not have.

The model-check read the fast model written in a session of its own, as ``make handoff`` does for
each corner. With its 4 ps agreement at every port, the fast model does not carry the slow
corner's clock-to-output.

Not run
-------

The release run (``--release``) was not made, because the die-area goal is still open.
