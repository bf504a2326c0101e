Floorplan of mud_top
====================

The block follows its data flow from south to north. Samples and tracking words enter on the
west edge into the front band, where they are written to the sample and code stores. The
despreader and estimator read those stores and feed the compute band, whose lanes work out of
the factor, vector and correlation stores. Soft outputs leave in the southeast corner, and the
configuration ring enters in the northwest corner. Each SRAM sits in a row along the band that
uses it, with its pin edge turned towards that band.

Outline
-------

The outline is 3:2, with standard cells and macros at 53% of the core. The macros take
0.838 mm²:

===============================  =====  ===============  ==========
Macro                            Count  Size (um)        Area (um²)
===============================  =====  ===============  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist  2      685.49 x 219.77  301,300
RM_IHPSG13_1P_256x64_c2_bm_bist  5      784.48 x 118.78  465,903
RM_IHPSG13_1P_256x48_c2_bm_bist  1      596.48 x 118.78  70,850
===============================  =====  ===============  ==========

The outline is drawn for the cell area after the clock tree, repair and ECO, measured without fill
or decap cells on the ECO's layout with the platform's LEF sizes. For release 1.1 that is
1,564,185 um² (103,612 instances), from a trial layout of the RTL of commit ``d4332c9`` taken
through the ECO on a provisional outline (run 047). The core is then (0.838 + 1.564) / 0.53 =
4.533 mm², so its height is √(4.533 mm² / 1.5) = 1,738.3 um, which rounds to 460 rows of 3.78 um
(1,738.80 um), and its width is 1.5 times that, 2,608.32 um or 5,434 sites. The outline adds one
row and five sites all round (2,613.12 x 1,746.36 um, 4.563 mm²), which keeps the rails and Metal5
stripes off the edge. The limits' die-area goal follows this outline: at most 4,564,000 um², for
the die of 4,563,448 um² that these cells and macros give at 3:2 and 53% (run 048). Release
1.0.1's goal of 4,330,000 um² followed its 1,443,876 um² of cells and its die of 2,544.96 x
1,701.00 um (run 014).

Placement comes before the tree, the repair behind it and the ECO, so the placed utilization
lies below 53%. On release 1.1 the placement on this outline holds 1,501,688 um² of cells, and
the measured cell area is 1.042 times that. This is the growth factor. The trial layout and the
ECO on this outline each grew by 1.044 from their own placement, and release 1.0.1 grew by 1.060
(run 048). The outline's own figures therefore
give a placed utilization of (0.838 + 1.564 / 1.042) / 4.533 = 51.6%, and the placement measured
51.59%. An outline drawn 2% too large in area lowers the placed utilization by 2% of itself, to
about 50.6%, and one drawn 2% too small raises it to about 52.7%. The band for placement is the
expected figure within 1% of itself, 51.09% to 52.13%, which leaves half of the 2% for the spread
of a placement and the rounding to rows and sites (0.1%), and half as a margin before a wrong
outline (run 042). ``make check-floorplan`` works the band out from ``MACRO_AREA``, ``CELL_AREA``,
``UTILIZATION``, ``PLACED_CELL_GROWTH`` (1.042) and ``PLACED_UTILIZATION_TOLERANCE`` (0.01) in
``flow/config.mk``, so the band follows the outline when it is set again. The growth factor must
then be measured again from the placed and routed cell areas of the new RTL.

Before a tree exists, ``make core-size`` estimates the cell area as the synthesized cell area times
1.3, for the scan flops (about 12%) and the tree and repair (15 to 20%). Once the RTL is frozen, the
measured figure goes into ``CELL_AREA`` and the outline no longer moves. The rows are placed from
the core's edges, so they keep their gaps when the outline changes.

Rows
----

Coordinates are from the core's lower left corner, as the flow places the macros on the core of
release 1.1 (read back from the placed database). Rows S, C and M are placed from the bottom
edge and row N from the top, so a larger outline widens the compute band and the channel east of
``u_factor1``.

===============  ====================  ============================================================
Row or band      y (um)                Content
===============  ====================  ============================================================
Row S            0 to 219.77           ``u_sample0`` and ``u_sample1`` from the west edge, pins
                                       north
Front band       219.77 to 419.58      sample and code stores' logic, despreader, estimator, soft
                                       output in the southeast corner
Rows C and M     419.58 to 660.92      west pair and centre pair, each a 256-word macro of row C
                                       (pins south) under one of row M (pins north)
Compute band     660.92 to 1,620.02    lanes around the operand file, pivot unit, engine and window
                                       sequencers
Row N            1,620.02 to 1,738.80  ``u_corr0`` and ``u_corr1``, flush with the east edge, pins
                                       south; ring slave in the northwest corner
===============  ====================  ============================================================

=============  ===  ======================  ======================  ===========  ==========
Macro          Row  x (um)                  y (um)                  Orientation  Pins face
=============  ===  ======================  ======================  ===========  ==========
``u_sample0``  S    0 to 685.49             0 to 219.77             MX           north
``u_sample1``  S    725.28 to 1,410.77      0 to 219.77             MX           north
``u_code``     C    0 to 784.48             419.58 to 538.36        R0           south
``u_vector``   C    904.32 to 1,500.80      419.58 to 538.36        R0           south
``u_factor0``  M    0 to 784.48             542.14 to 660.92        MX           north
``u_factor1``  M    904.32 to 1,688.80      542.14 to 660.92        MX           north
``u_corr0``    N    999.36 to 1,783.84      1,620.02 to 1,738.80    R0           south
``u_corr1``    N    1,823.84 to 2,608.32    1,620.02 to 1,738.80    R0           south
=============  ===  ======================  ======================  ===========  ==========

Every macro faces its logic. On the placement of release 1.1, 2,864 of the 2,879 cells that
share a net of four pins or fewer with a macro's signal pins lie beyond its pin edge, 24 to 35 um
from it on average for each macro. The other 15 stand level with their macro just past its side
edge: in the west channel, east of ``u_sample1`` and ``u_factor1``, and east of ``u_vector``
under the wider ``u_factor1``.

No macro is rotated. The SRAMs' supply pins run north to south on Metal4, and only a
horizontal Metal5 stripe can cross them. A pair in rows C and M stands back to back, so both
its pin edges face logic. One row (3.78 um) is left between the two macros of a pair. The
256x48 and 256x64 macros have their Metal4 supply pins at different x, so in the centre pair
abutting edges would short VDD to VSS.

Every macro has a halo of 20 um in which the rows are cut. The channel between the west and
centre pairs (``WEST_CHANNEL``, 119.84 um once the centre pair is put on a site) and the 919.52 um
east of ``u_factor1`` join the front band to the compute band. The channel between the pairs, and
the gaps in rows S (39.79 um) and N (40 um, ``MACRO_GAP``), are covered by soft placement
blockages, so that global placement leaves them to the router and only legalization and repair
may use them.

Pins
----

``flow/pins.tcl`` gives each group a span of its edge, worked out from the core and the macro
sizes, so the sides stay as they are when the outline changes. The positions are the pins' centres
on the placed block of release 1.1, in um from the die's lower left corner. The front band lies at
y = 223.55 to 423.36 on the west edge, and row N starts at x = 1,001.76.

=================================================  ===========  ====================================
Ports                                              Edge         Position (um)
=================================================  ===========  ====================================
``clk``                                            west         y = 244.86, southernmost pin
``smp_*``                                          west         y = 245.70 to 275.10
``trk_*``                                          west         y = 305.34 to 370.86
``rst_n``, ``scan_en``, ``scan_mode``,             west         y = 371.70 to 402.78
``scan_in``, ``scan_out``
``soft_*``                                         east         y = 187.74 to 223.02, beside row S
``ring_clk``                                       north        x = 12.00
``ring_*``                                         north        x = 514.08 to 635.04
=================================================  ===========  ====================================

Signal pins are on Metal2 and Metal3, and signals route on Metal2 to Metal5. TopMetal2 is left
to the chip.

Clock
-----

``clk`` enters at the southwest corner and must reach the northeast of the compute band,
about 4.2 mm of wire away, within 2.7 ns of insertion delay and 0.6 ns of skew. The plan was a
hand-built trunk on Metal4 and Metal5, east along the front band and north through the west
channel, with the tree builder balancing the leaves below its taps. The tree builder's own
tree met the budget once it was given the right cells, so the hand-built trunk was not needed.

The builder's default picks gave 25 to 30 levels of small buffers and 2.71 ns at the slow
corner on the placed block. Inverters switch in about half the time of a buffer pair, so the
tree is built from ``sg13g2_inv_16`` with a ``sg13g2_buf_16`` root and repeaters up to 500 um
apart, and leaf clusters of 8 (the Liberty fanout limit). Skew is bounded at 0.12 ns in the
builder. At 0.35 ns the registers behind the lanes' clock gates were clocked up to 0.38 ns
after those of the engine, which the result paths between them could not spare. Once setup and hold are repaired behind the tree, every
clock net that drives only tree cells is our trunk. It gets a rule of double width and double
spacing and is kept to Metal4 and Metal5. The SRAMs' clock pins are leaves like the registers,
on the nearest cluster. Only the kit's buffers, inverters and clock gates are used.

The builder measures the way between two tree cells in a straight line, so it can hang cells on both
sides of a macro row on one net, which the router then takes round the row. In release 1.0.1 one
such net (``clknet_13_5__f_clk``) fed three leaf buffers of the code store below the west pair from
above it, through 2.3 mm of trunk and 0.3 pF. Sign-off's extraction gives the vias more
resistance than the flow's, and under it those registers came 0.48 ns after the earliest. Once the
tree is built, every tree cell that a macro row (halo included) separates from its driver moves to
the nearest tree net on its own side that is nearer than its driver, with the same source, the same
polarity and an arrival within 40 ps. A cell without such a net stays where it is and is listed in
the log (``FLW-0932``). On release 1.0.1 three leaf buffers moved. Four cells on three nets
stayed, and the registers below them are clocked at least 13 ps before the latest (run 040).

``make clock-report`` measures the insertion delay and skew of ``clk`` at both corners over
every register and macro clock pin, on the database that ``CLOCK_DB`` names, with the
extracted parasitics where the database has them. The figures are in the run records.

Timing closure
--------------

Sign-off extracts with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the
fast one. Every estimate in the flow uses the platform's wire values scaled the same way
(``flow/rc_corners.tcl``), so that repair aims at what sign-off will measure. After routing, a
scripted ECO (``make eco``) reads the routed database with the parasitics of a sign-off timing
run on it, repairs setup and hold to a margin of 0.05 ns, and routes again only the nets of
cells that were added, sized or moved. Sign-off judges the ECO's layout.

Power grid
----------

The grid has three layers:

=========  ==========  ==========  ==========  ===============================================
Layer      Direction   Width (um)  Pitch (um)  Role
=========  ==========  ==========  ==========  ===============================================
Metal1     horizontal  0.44        3.78        rails along the rows
Metal5     horizontal  2.0         37.8        stripes over the whole core and the SRAMs,
                                               crossing the SRAMs' Metal4 pins
TopMetal1  vertical    5.0         100         stripes from edge to edge; the block's supply
                                               pins
=========  ==========  ==========  ==========  ===============================================

The pitch is that of one net; VDD and VSS alternate at half the pitch. The rails reach
TopMetal1 through via stacks where the stripes cross them. A Metal5 stripe over a rail of the
other net would block that stack, so the Metal5 stripes run in the middle of a row, ten rows
apart. ``VDD!`` and ``VDDARRAY!`` of the SRAMs go to VDD and ``VSS!`` to VSS.

The widths follow from the sustained workload. Each SRAM takes about 63 pJ for a write and
50 pJ for a read (typical Liberty), so all eight macros busy in every cycle at 115.2 MHz take
about 58 mW. We allow 40 mW for the logic and its tree, and size the grid for 100 mW, which is
90 mA at the slow corner's 1.08 V. Spread over the core that is
j = 90 mA / 4.54 mm² = 20 nA/um², and we take twice that in dense logic. The static drop must
stay within 3% of 1.2 V, which is 36 mV, on each rail.

- TopMetal1, fed by the chip only at both ends of a stripe (the worst case): a stripe serves a
  strip 100 um wide and 1,739 um long, so the drop is
  j x 100 um x (0.021 Ω / 5 um) x (1,739 um)² / 8 = 3.2 mV. The current at the feed is
  j x 100 um x 869 um = 1.7 mA, against 75 mA for 5 um at 15 mA/um.
- Metal1 rails between two TopMetal1 stripes of their net, 100 um apart: a row draws
  2j x 3.78 um = 0.15 uA/um and the rail has 0.135 Ω / 0.44 um = 0.31 Ω/um, so the drop is
  0.15 uA/um x 0.31 Ω/um x (100 um)² / 8 = 0.06 mV. Each via stack carries 15 uA, against
  0.4 mA for one Via1 cut.
- An SRAM writing in every cycle draws 6.1 mA. About three stripes of each net cross it and
  eight TopMetal1 stripes feed them, so a Metal5 segment carries 0.13 mA, against 4 mA for
  2 um at 2 mA/um, and drops under 0.2 mV over its 50 um. The Via4 arrays onto the Metal4 pins
  (about 200 for each net and macro) carry some 30 uA each.

The sum is under 4 mV on each rail, well inside the 36 mV. The TopMetal1 width is set by the
chip, which lands its TopMetal2 vias on these pins, more than by the drop. The stripes cover 10%
of TopMetal1, under its 25% minimum density, so the chip's fill must make up the rest.

Scan
----

Every flop is swapped for its scan twin once the floorplan stands, before the grid is built.
After the first global placement the flops are stitched by location into eight chains on
``clk`` and one on ``ring_clk``, each along a snake through 40 um strips, and cut into equal
lengths. No chain ends on a synchronizer's first stage. ``scan_en`` reaches the flops and clock
gates through a buffer tree built by location, with a fanout of 8 at most.

Placement
---------

Global placement is timing-driven and not routability-driven. The worst paths run from the
lanes into the engine's result path (arbitration, lane select, two shifts and two 48-bit adds
in one cycle), and without timing they missed by 0.6 ns after the tree. Timing-driven
placement removes every buffer before it starts, so the ``scan_en`` tree's buffers are marked
do-not-touch for that step and released after it. After detailed placement the flow repairs
setup at the slow corner and legalizes again. Hold is left for the clock tree, because
with ideal clocks the hold misses into the SRAMs are not yet real. The reports folder then holds
the ten worst setup paths of each group (``3_place_timing.rpt``), one read path for each SRAM
from its clock pin to the wrapper's output register (``3_place_sram.rpt``), the timer's
constraint check (``3_place_check_setup.rpt``) and the supply pins left without a net
(``3_place_supply.rpt``). The last two are empty on a clean run.

Checks
------

``make check-floorplan`` reads the placed DEF and the settings in ``flow/config.mk`` and fails
unless the utilization is within the band for placement (within 1% of the figure that the
outline gives, see Outline), the outline is 3:2, each macro is in its row at its
place and orientation, the halos and channels hold, each port is on its edge, signals route on
Metal1 to Metal5, the supply pins are on TopMetal1 alone, and the scan chains are complete,
balanced within 10% and on one clock each. The chain check follows buffers and pairs of
inverters, which timing repair puts on flop outputs, and fails on a link that is inverted.

``make ci-place`` runs synthesis and placement and fails on a constraint that matches nothing,
in synthesis or in layout, on an unconstrained endpoint, unclocked register or loop, on a macro
that is rotated, off the manufacturing grid, outside the core or on top of another, and on a
supply pin without a net. It leaves the floorplan checks above to ``make check-floorplan``,
since the utilization band moves with the RTL until it is frozen.
