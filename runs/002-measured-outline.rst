Run 002: outline from the measured cell area, setup repair at placement
=========================================================================

Core size
---------

The outline keeps the plan's rules: 3:2, with standard cells and macros at 53% of the core. Until
a clock tree exists, the cell area after the tree and repair is taken as the synthesized cell
area times 1.3. The netlist of this run had 1,154,619 um² of cells (81,790 cells, macros aside):

================================  ======================================================
Step                              Figure
================================  ======================================================
Cells after tree and repair       1,154,619 um² x 1.3 = 1,501,000 um² (``CELL_AREA``)
Macros                            838,053 um²
Core area                         (838,053 + 1,501,000) / 0.53 = 4,413,000 um²
Core height                       √(4,413,000 / 1.5) = 1,715 um, rounded to 454 rows
                                  of 3.78 um = 1,716.12 um
Core width                        1.5 x 1,716.12 = 2,574.18, rounded to 5,363 sites
                                  of 0.48 um = 2,574.24 um
Die, one row and five sites all   2,579.04 x 1,723.68 um
round
================================  ======================================================

The core grows from 2.81 to 4.42 mm², so the compute band is now 940 um high instead of 593 um,
and the channel east of ``u_factor1`` is 885 um wide.

Setup repair
------------

The hook after detailed placement repairs setup at the slow corner (5% OCV, 260 ps of
uncertainty, scan flops and the RTL's clock gates in place, ideal clocks) and legalizes again.
It took 14 s of the 16 s of the detailed placement step. Hold is left for the clock tree.

=====================================  ===================  ======================
Figure                                 Before setup repair  After
=====================================  ===================  ======================
Worst setup slack, slow corner         -6.68 ns             +0.622 ns
Total negative slack                   -4,668.9 ns          0
Standard cell area                     1,413,390 um²        1,390,839 um²
Utilization (cells and macros / core)  51.0%                50.5%
Worst hold slack, fast corner (ideal)  not reported         -0.671 ns
=====================================  ===================  ======================

This run reported its instance count only before the setup repair (93,391 standard cells),
and that is the figure in the run table. The worst path after repair starts in a lane and ends in the engine's result stage::

    Startpoint: u_solve_engine.g_lane[6].u_lane.stage_read_valid$_DFF_PP0_
    Endpoint: u_solve_engine.stage_one_value[12]$_DFFE_PP_
    7.417   data arrival time
    0.622   slack (MET)

Scan chain check
----------------

``make check-floorplan`` then failed on the chains (1,307 of 10,190 flops stitched, chain 0
broken after 12 flops). The chains were intact, but timing repair had put inverter pairs on
some flop outputs, and the check followed buffers only. It now follows buffers and inverter
pairs and fails on a link behind an odd number of inverters. After that change all 78 checks
passed, with chains of 1,254 and 1,255 flops on ``clk``.

Not checked
-----------

Hold, the clock tree and routing were not run. The slacks use ideal clocks, so the tree's skew
and the SRAMs' clock arrival will move them.
