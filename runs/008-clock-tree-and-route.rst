Runs 008 to 011: clock tree, global and detailed route
======================================================

This run takes the frozen RTL (79,759 cells after synthesis) from placement through detailed
routing. The tracks are now on the cells' grid (0.48 um in x, 0.42 um in y up to Metal5), and the
flow reads an SDC that leaves ``scan_en`` free, so that hold repair sees the shift paths.

Clock tree
----------

The stock tree builder made the tree, with clusters of 8, a skew bound of 0.35 ns and no rules. We
then gave the 883 nets above the leaves a double-width, double-spacing rule on Metal4 and Metal5.
The hand-built trunk was not tried. ``make clock-report`` measured clk over 10,049 register and
10 macro clock pins:

======  ==============  ========  ===========================
Corner  Insertion (ns)  Skew      Macro clock pins (ns)
======  ==============  ========  ===========================
slow    2.863           0.387     2.476 to 2.575
fast    1.355           0.207     1.148 to 1.178
======  ==============  ========  ===========================

The insertion delay misses the 2.7 ns bound by 0.16 ns, so the report fails. The tree is 28 to 33
levels deep (2,509 buffers, 239 mm of wire). A second try with a 0.15 ns slew aim and a
``sg13g2_buf_16`` root was worse (3.714 ns, skew 0.428 ns) and was dropped. A trunk as the plan
describes it would replace the long repeater chains from the southwest corner, and is still to
be built.

Timing and routing
------------------

==========================  ===============  ==============  ===================
Figure                      After the tree   Global route    After routing
==========================  ===============  ==============  ===================
Worst setup slack, slow     +0.634 ns        +0.49 ns        +0.487 ns
Total negative slack        0                0               0
Worst hold slack            +0.097 ns        not read        +0.057 ns
Hold buffers                813
==========================  ===============  ==============  ===================

Global routing first left 649 overflowed tracks, 399 of them on Metal2, with Metal2 derated to
0.65 (run 009). The block uses 31% of its tracks, so the overflow came from the derating, not
the placement. Metal2 at 0.5 left 47, and Metal3 at 0.4 as well left 22 of 2.87 million tracks,
at most two on an edge (run 010).

==========================  ================  ==========  =========
Global route                Overflow          Setup (ns)  Antennas
==========================  ================  ==========  =========
Metal2 0.65, Metal3 0.5     649               +0.59       0
Metal2 0.5, Metal3 0.5      47                +0.42       0
Metal2 0.5, Metal3 0.4      22                +0.49       0
==========================  ================  ==========  =========

The 22 edges over their adjusted capacity all had free tracks, and the router went on. The antenna repair after it put in 7 diodes, and ``check_antennas`` then
found no violation. Detailed routing stopped with 36 violations left after 7 rounds
(``DRT-9910``).

Not checked
-----------

The per-corner slacks after routing are the flow's own report, not sign-off's. No GDS was
written, no picture made and no sign-off run started.
