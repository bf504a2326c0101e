Run 014: timing ECO and the first whole sign-off
================================================

Commit 4fff550, on the outline of the plan (2,579.04 x 1,723.68 um). The flow ran from synthesis
to GDS with the wire values of run 013, then ``make eco``.

Before the ECO
--------------

``signoff run --only slack`` on the routed block passed: setup +0.096 ns at the slow corner and
hold +0.007 ns at the fast one, in both modes. The layout tool read the same figures with
sign-off's parasitics (``7_eco_before.rpt``), so the ECO works on sign-off's numbers.

ECO
---

The ECO repaired to a margin of 0.05 ns. It resized 90 cells and put in 138 hold buffers, and
391 nets lost their wires. Detailed routing of those nets started with 52 violations and ended
with none, and one antenna violation was mended with a jumper.

Sign-off
--------

The first whole ``signoff run`` on the ECO's layout:

=============================================================  ==================================
Checks                                                         Result
=============================================================  ==================================
lock, design, bench, size, coverage, mutants                   pass
placement, grid, routing, antenna, lvs                         pass
slack, corners, clocks, electrical, sdc, constrained,          pass
exceptions
rtl, structure, crossings, equiv, gatesim (routed), power, ir  error: the routed netlist could
                                                               not be read
drc                                                            stopped after 30 minutes, not
                                                               judged
=============================================================  ==================================

The netlist checks stopped on::

    ERROR: Cannot add cell `\scan_en_tree_0_100' because a signal with the same name was
    already created

The scan step named each ``scan_en`` buffer and its output net alike, 1,055 times. Buffers and
nets now have names of their own (commit bbf6d37), and the next runs read the netlist.

Own checks on this layout
-------------------------

- ``make clock-report`` on the ECO's database with its extraction: insertion 1.860 ns, skew
  0.471 ns at the slow corner (0.850 and 0.206 ns at the fast one). Both pass.
- ``make check-floorplan``: 80 checks pass.
- ``make scan-check`` on the routed netlist: all nine chains flush and shift a random pattern
  out after exactly their length (1,254 or 1,255 flops on ``clk``, 151 on ``ring_clk``).
- ``make reset-check``: every control output known after 400 cycles of each clock.
- ``make gate-compare``: 192 soft transfers equal between the sky130 and IHP netlists.

Cell area and outline
---------------------

The cells of the ECO's layout, without fill, take 1,443,876 um² (96,120 instances), and the
macros 838,053 um². That is 51.7% of the plan's core, since the outline had been sized from the
synthesized area times 1.3. With the measured area, 3:2 and 53% give a core of 448 rows
(1,693.44 um) by 5,292 sites (2,540.16 um), and a die of 2,544.96 x 1,701.00 um (4.329 mm²).
``CELL_AREA`` now holds this figure, so the outline is fixed (commit 41397aa).
