Run 040: tree nets across a macro row
======================================

Release 1.0.1 was rebuilt from its committed files with ``make eco`` into an empty build folder
(7 minutes on 8 threads). Its ECO database and a sign-off run ``--only slack,electrical`` on it
gave the same figures as run 025, so that layout stands for release 1.0.1 below.

Cause
-----

Under sign-off's extraction the latest registers of ``clk`` were 23 code-store and code-arbiter
registers in the front band below the west macro pair (``u_code`` under ``u_factor0``). They hang
on three leaf buffers (``clkbuf_leaf_52`` to ``54_clk``, ``sg13g2_buf_4``) that the tree builder
put on ``clknet_13_5__f_clk``, whose driver stands above the pair at (89, 688) um. The builder
measures that way in a straight line, 450 um. The pair and its halos fill the core from the west
edge to x = 807 um, and the trunk rule keeps the net on Metal4 and Metal5, so the router took it
round the pair: 2.3 mm of wire and 0.27 pF (0.30 pF at global route). Under sign-off's
extraction, whose vias have more resistance than the flow's, the edge reached the far leaf
buffers 0.21 ns after the driver, and so slowly that they took 0.34 ns more. The placement
estimate sees none of this, and the tree measured 2.054 ns and 0.249 ns there, as in run 025.

A session of our own listed every tree net with a load on the far side of a macro row from its
driver (the row, halo included, spans the box of the two in one axis and lies inside it in the
other). Release 1.0.1 has four such nets, and ``clknet_13_5__f_clk`` and ``clknet_13_0__f_clk``
carry the most wire of the whole tree at global route.

Fix
---

``flow/clock_tree.tcl`` now moves each tree cell that a macro row separates from its driver,
before repair, to the nearest tree net on its own side that is nearer than its driver, has the
same source (the clock port or the same clock gate) and polarity, an arrival within 40 ps under
the placement estimate, and room under the fanout limit of 8. The tree builder's own limits were
tried first. With ``-distance_between_buffers 300`` the limit was not kept (``CTS-0945``,
cells up to 766 um apart) and the long nets only moved elsewhere. With
``-sink_buffer_max_cap_derate 0.04`` the builder stopped (``CTS-0900``). On release 1.0.1 the three leaf buffers moved::

    [INFO FLW-0933] clkbuf_leaf_52_clk moves from clknet_13_5__f_clk across a macro row to clknet_13_32__f_clk, 104 um away
    [INFO FLW-0933] clkbuf_leaf_53_clk moves from clknet_13_5__f_clk across a macro row to clknet_13_31__f_clk, 141 um away
    [INFO FLW-0933] clkbuf_leaf_54_clk moves from clknet_13_5__f_clk across a macro row to clknet_13_29__f_clk, 168 um away
    [WARNING FLW-0932] clkbuf_leaf_17_clk stays on clknet_13_0__f_clk across a macro row: no tree net near it

Four cells on three nets stay (``FLW-0932``). The largest of those nets carries 0.18 pF under
sign-off's extraction, and the 533 registers below the four cells are clocked at 2.018 ns at the
latest, 13 ps before the latest register of the block.

Results
-------

``make clock-report`` on the ECO's database, over 10,049 register and 10 macro clock pins, in ns:

===================  ======================  =========  =====  =========  =====
tree                 parasitics              slow                fast
-------------------  ----------------------  ----------------  ----------------
\                    \                       insertion  skew   insertion  skew
===================  ======================  =========  =====  =========  =====
release 1.0.1        flow's extraction       1.847      0.266  0.913      0.172
release 1.0.1        sign-off's extraction   2.258      0.477  1.210      0.287
tree cells moved     flow's extraction       1.841      0.274  0.841      0.102
tree cells moved     sign-off's extraction   2.031      0.255  1.064      0.140
===================  ======================  =========  =====  =========  =====

The bounds are 2.7 ns and 0.6 ns at the slow corner. The latest pin is now
``u_solve_engine.g_lane[1].u_lane.vector[255]`` on both extractions, behind the lane's clock gate,
and the two extractions differ by 19 ps of skew where they differed by 211. Before routing the
tree reads 2.054 and 0.249 ns with or without the move. At global route (``estimate_parasitics
-global_routing`` in a session of our own, over every register clock pin) the latest arrival fell
from 2.000 to 1.883 ns and the spread from 0.370 to 0.252 ns.

Slack from ``signoff run --only slack,electrical`` (both runs pass electrical, 19 of 19 items):

======  ========  ================  ================  ================  ================
mode    corner    setup, release    setup, moved      hold, release     hold, moved
======  ========  ================  ================  ================  ================
func    slow      +0.338            +0.402            +0.211            +0.216
func    typical   +2.491            +2.324            +0.140            +0.143
func    fast      +3.186            +3.065            +0.098            +0.096
shift   slow      +20.446           +20.254           +0.211            +0.216
shift   typical   +21.711           +21.544           +0.140            +0.142
shift   fast      +22.406           +22.285           +0.098            +0.096
======  ========  ================  ================  ================  ================

The ECO's final report (flow's extraction) gives setup +0.59 ns before and +0.64 ns after on
``clk`` at the slow corner, and hold +0.10 ns at the fast corner in both.

``make clock-report CLOCK_DB=.../eco/6_final.odb`` now reads the hand-off extraction as well and
judges each set of parasitics on its own. With ``CLOCK_MAX_SKEW=0.26`` it fails on the flow's
extraction alone, and with ``CLOCK_SIGNOFF_DIR`` naming a folder without SPEFs it stops::

    FAIL skew 0.274 ns over 0.260 ns, slow corner, flow's extraction
    PASS skew 0.255 ns within 0.260 ns, slow corner, sign-off's extraction
    clock report: no sign-off extraction in build/nothing

A clean rebuild from the committed files (``make eco``, then ``make handoff`` and sign-off
``--only slack,electrical``) gave the same ECO DEF, apart from its header, and the same figures.
The routed block has 95,284 cells and 1,440,973 um² of them (53.0%), against 95,574 and
1,439,808 um² in release 1.0.1.

What got worse
--------------

Setup at the fast and typical corners and in shift is lower, by up to 0.19 ns. The worst such
paths run from ``trk_slip`` and ``trk_delay`` into the code store's tables, whose registers the
long net used to clock late, and the port budgets count from the mean arrival. Hold at the fast
corner is 2 ps lower (+0.096 ns against +0.098 ns), on a path into ``u_corr1`` far from the moved
cells, where the ECO repaired to its margin of 0.05 ns on a layout that the router laid out anew.
Neither was repaired.

Not checked
-----------

The whole sign-off was not run on this layout. The hand-off views in handoff/ are still release
1.0.1's, so sign-off's ``rebuilt`` check fails on it until the views are written again. The rule
was tried on this one layout only.

Later, commit 63a3db3 moved the tree builder's skew bound and the trunk's per-net layer command
from flow/ into the tools include and a hook there. Synthesis, placement and the tree stage were
run again on the same RTL, and the tree's database (4_cts.odb) came out byte for byte equal.
