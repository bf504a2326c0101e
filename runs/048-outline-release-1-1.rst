Run 048: the outline of release 1.1
===================================

The RTL of release 1.1 (commit ``d4332c9``, 81,391 logic cells) outgrew release 1.0.1's outline,
so the outline is set again from a measured cell area, as run 014 did for release 1.0.1.

Cell area and outline
---------------------

The trial layout of run 047 took the RTL of ``d4332c9`` (the same as at the freeze, ``15e0a92``)
through the timing ECO with a provisional ``CELL_AREA=1593000`` on make's command line (die
2,629.92 x 1,757.70 um). Its ECO's final DEF,
read with the platform's LEF sizes, has 1,564,185 um² of cells in 103,612 instances, fill and decap
cells aside, and 838,053 um² of macros. At 3:2 and 53% the core is (838,053 + 1,564,185) / 0.53 =
4,532,525 um², so its height is 1,738.3 um, which the settings' formula rounds to 460 rows
(1,738.80 um) by 5,434 sites (2,608.32 um). With the margin of a row and five sites the die is
2,613.12 x 1,746.36 um, 4,563,448 um². ``CELL_AREA`` now holds 1,564,185 (commit ``fea70c8``).

Placed utilization band
-----------------------

``make place`` on the new outline puts 1,501,688 um² of cells (99,523 instances). With the growth
of 1.060 that run 042 measured on release 1.0.1, ``make check-floorplan`` failed on the band
alone::

    FAIL  utilization within 50.54% to 51.56%: 51.59% against 51.05% expected (2339741 um2 of cells and macros over 4535347 um2)

The tree, repair and ECO grow the cells of release 1.1 less than those of release 1.0.1. Against
this placement the measured area is 1,564,185 / 1,501,688 = 1.042 times larger, and the trial
grew by 1,564,185 / 1,498,850 = 1.044 from its own placement. We set ``PLACED_CELL_GROWTH`` to
1.042 (commit ``8fd31c9``). The placement was run again after the change, gave the same DEF, and
passed all 80 checks::

    PASS  utilization within 51.09% to 52.13%: 51.59% against 51.61% expected (2339741 um2 of cells and macros over 4535347 um2)
    PASS  outline 3:2: 2613.12 x 1746.36 um
    80 passed, 0 failed

The macros are placed in their rows at their planned positions, every halo and channel holds,
and every port is on its edge (clk southernmost on the west edge, soft outputs beside row S on
the east, ring pins west of row N on the north). doc/floorplan.rst gives the positions.

==============================  ============================  ============================
figure                          release 1.0.1                 release 1.1
==============================  ============================  ============================
``CELL_AREA`` (um²)             1,443,876                     1,564,185
rows by sites                   448 by 5,292                  460 by 5,434
core (um)                       2,540.16 x 1,693.44           2,608.32 x 1,738.80
die (um)                        2,544.96 x 1,701.00           2,613.12 x 1,746.36
die area (um²)                  4,328,977                     4,563,448
``PLACED_CELL_GROWTH``          1.060                         1.042
placed cells (um²)              1,357,980                     1,501,688
band for placement              50.59% to 51.61%              51.09% to 52.13%
placed utilization              51.05%                        51.59%
``make check-floorplan``        80 passed                     80 passed
==============================  ============================  ============================

Die-area goal
-------------

The die is 5.4% over the limits' goal of 4,330,000 um², which the limits took from release
1.0.1's outline. The goal is now a row of signoff/pending. Sign-off on the placed block, with the
bench run for the goals' other figures (``--only bench,placement,macros,grid,goals``)::

    PASS  bench        16 of 16 items passed, 26 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  macros       15 of 15 items passed, 62 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 4.5634e+06 (at most 4.33e+06) [open: ...]

Without ``bench``, goals ends in an error on the three bench figures that the run has not
measured, so the bench has to run with it. The placed DEF was given to sign-off as the final DEF
of a build folder of its own (``-D build=... -D variant=placed``).

Layout on the new outline
-------------------------

``make eco`` then built the tree, routing and ECO on the new outline. Sign-off's extraction of the
routed block read +0.217 ns of setup at the slow corner and +0.013 ns of hold at the fast one.
The ECO resized 95 cells and put in 377 hold buffers, and the router took its 858 nets from 121
violations to none. Two antenna violations were mended with three jumpers.

Sign-off on the ECO's layout (``--only slack,electrical,clocks``) passes all three groups
(39, 19 and 16 items). Slack in ns, against release 1.0.1 after the tree cells were moved (run
040):

======  ========  =============  =============  =============  =============
mode    corner    setup, 1.0.1   setup, 1.1     hold, 1.0.1    hold, 1.1
======  ========  =============  =============  =============  =============
func    slow      +0.402         +0.217         +0.216         +0.228
func    typical   +2.324         +2.477         +0.143         +0.148
func    fast      +3.065         +3.143         +0.096         +0.091
shift   slow      +20.254        +20.344        +0.216         +0.228
shift   typical   +21.544        +21.697        +0.142         +0.148
shift   fast      +22.285        +22.363        +0.096         +0.091
======  ========  =============  =============  =============  =============

Setup at the slow corner is what the routed block had before the ECO, since the ECO found no path
within its margin of 0.05 ns. The worst path runs from the engine's return pipe
(``u_solve_engine.return_pipe[79]``) to the enable of lane 7's clock gate. The trial's layout, on
a core 1.3% larger, read +0.567 ns at sign-off (run 047), so this outline gives up 0.35 ns of the
setup margin, and the cause was not looked into. Hold is worst into ``u_vector``'s enable
(``A_MEN``). A second ``make eco`` from the committed files, after the placement had been run
again, gave the same placed DEF, the same repairs, the same slack before the ECO and the same
cell area after it. The ECO's layout has 1,567,946 um² of cells in 103,423 instances
without fill, 0.24% more than the trial's, so the outline holds: cells and macros take 53.05% of
the core. Its growth from this placement is 1.044, as on the trial. We keep 1.042, which is
measured against the area that sets the outline, and the difference moves the expected placed
utilization by 0.06 points, well inside the band.

``make clock-report`` on the ECO's database, over 10,961 register and 10 macro clock pins, in ns:

======================  =========  =====  =========  =====
parasitics              slow                fast
----------------------  ----------------  ----------------
\                       insertion  skew   insertion  skew
======================  =========  =====  =========  =====
flow's extraction       1.830      0.265  0.825      0.096
sign-off's extraction   2.011      0.238  1.060      0.145
======================  =========  =====  =========  =====

Both pass the bounds of 2.7 ns and 0.6 ns. Release 1.0.1, rebuilt with the tree cells moved, read
2.031 and 0.255 ns under sign-off's extraction (run 040). The tree builder left seven tree cells on nets across a macro row
(``FLW-0932``) and moved two, where release 1.0.1 left four.

What failed and what was not checked
------------------------------------

The die-area goal fails and stands in signoff/pending. On the ECO's layout, sign-off's bench,
placement, grid, antenna, routing and macros groups pass as well (16, 3, 7, 1, 6 and 15 items),
and goals is open on the die area alone. Global routing left 510 tracks of overflow on 494 edges,
none short of tracks, against 38 on the trial's larger outline, and detailed routing still ended
clean.

DRC, LVS, power, IR drop, the netlist checks (equiv, rtl, structure, crossings, gate simulation
of the routed netlist), the project's own checks beyond the floorplan and clock and the hand-off
views were not run on this layout. The committed hand-off views are still release 1.0.1's. The
groups that need a routed database could not run on the placed block: routing, antenna,
parasitics, slack, clocks, electrical, power, ir, drc and lvs, and those that read the final
netlist.
