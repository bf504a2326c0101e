Run 005: size and timing of the current RTL at placement
==========================================================

The RTL kept changing while this run was prepared, so it was taken from a copy of the working
tree (commit c19a246 with uncommitted changes to ``rtl/solve_engine.sv``). Synthesis,
placement, the equivalence check and the early sign-off run all used that copy, and the placed
netlist is the one that was checked.

Size
----

The design has 79,751 cells after synthesis, 74,807 of them logic cells (buffers and ties aside)
and 10,190 flops, in 1.139 mm². That is 2.5 times the planned 30,000 instances. The sky130
reference has 54,725 cells (54,284 logic, 0.581 mm²), fewer because sky130 has flops with an
enable and IHP builds each enable as a multiplexer in front of a plain flop.

Each unit was also synthesized alone, with the same script and a clock-only SDC
(``make units``):

===========================  =========  ======  ======  =====  ==========
Unit                         Instances  Cells   Logic   Flops  Area (um²)
===========================  =========  ======  ======  =====  ==========
solve_engine, eight lanes    1          65,147  61,307  7,537  905,247
mac_lane, in the engine      8          5,263   4,818   710    76,260
operand_file, in the engine  1          4,705   4,110   544    69,505
pivot_unit, in the engine    1          3,216   3,032   115    34,729
corr_estimator               1          6,279   5,863   497    77,177
despreader                   1          2,261   1,981   170    27,913
code_store                   1          2,745   2,467   781    54,679
sample_store                 1          200     149     51     3,794
soft_output                  1          383     351     92     7,237
ring_slave                   1          321     301     67     5,755
config_crossing              1          621     567     199    13,284
window_sequencer             1          495     495     85     8,156
memory_arbiter, code         1          352     311     83     6,337
memory_arbiter, corr         2          257     232     80     5,362
memory_arbiter, vector       1          276     248     67     5,040
mem_2p_512x32                2          34      32      32     1,582
mem_1p_256x64                5          68      66      64     3,168
mem_1p_256x48                1          52      50      48     2,384
===========================  =========  ======  ======  =====  ==========

Within the engine, the lanes, the operand file and the pivot unit leave 15,122 cells for the
sequencer, the result path and the dispatch logic.

The units outside the engine add up to 14,907 cells, so the engine's eight lanes (42,104 cells)
are half the design. The whole top synthesized at fewer lanes gives:

=====  =============  ============  ===========
LANES  mud_top cells  Logic cells   solve_engine
=====  =============  ============  ===========
4      52,700         49,125        38,457
5      59,438         55,773        45,546
6      66,316         62,143        51,858
7      72,924         68,219        58,851
8      79,751         74,807        65,147
=====  =============  ============  ===========

Each lane costs about 6,800 cells at the top: the lane itself, its read port on the operand file
and its share of the engine's multiplexers. Even four lanes are over the planned 30,000, and
only five lanes or fewer stay within the ceiling of 60,000 in the limits file. The sign-off size
check allows 1.5 times that setting (90,000 logic cells), so it passes at eight lanes.

Timing
------

After setup repair the placement meets the slow corner with ideal clocks, 5% OCV and 260 ps of
uncertainty, with scan flops and the RTL's clock gates in place::

    tns max 0.000
    wns max 0.000
    worst slack max 0.623
    worst slack min -0.664

Before the repair the same placement had a worst slack of -4.99 ns and a total of -4,292.7 ns.
The ten worst setup paths all start in the engine:

===  ================================  ===================================  ======  =====  ==============================
No.  Start                             End                                  Slack   Cells  Logic
===  ================================  ===================================  ======  =====  ==============================
1    ``u_pivot.stage_three_seed[1]``   ``g_lane[3].u_lane.vector[98]``      0.623   38     reciprocal product, rounding,
                                                                                           saturation, lane entry write
2    same                              ``g_lane[3].u_lane.vector[162]``     0.630   38     same
3    same                              ``g_lane[3].u_lane.vector[34]``      0.641   38     same
4    same                              ``g_lane[3].u_lane.vector[226]``     0.646   38     same
5    same                              ``g_lane[3].u_lane.vector[50]``      0.658   38     same
6    same                              ``g_lane[3].u_lane.vector[114]``     0.660   38     same
7    same                              ``g_lane[0].u_lane.vector[34]``      0.703   37     same
8    ``g_lane[7].u_lane.state[1]``     ``stage_one_value[1]``               0.732   41     lane select, bias shift,
                                                                                           subtract, rounding, clipping
9    same                              ``stage_one_value[10]``              0.736   41     same
10   same                              ``stage_one_value[8]``               0.759   43     same
===  ================================  ===================================  ======  =====  ==============================

Names are below ``u_solve_engine``. The cells are mostly nand2, xnor2, a21oi and o21ai of the
adders, and no stage takes more than 0.51 ns. Earlier copies of the RTL had the lane multiplier
(``stage_read_b`` to ``partial_low``, 30 cells, +0.74 ns) and the result multiply
(``stage_one_value`` to ``stage_two_product``, 39 cells, +0.77 ns) in this list too.

The SRAM read paths run from the macro's clock pin to the wrapper's output register. The macros
take 5.4 ns (single-port) and 7.0 ns (dual-port) from clock to data at the slow corner:

=============  ==================================  ======
SRAM           Endpoint                            Slack
=============  ==================================  ======
u_sample0      ``u_sample0.read_data``             0.810
u_sample1      ``u_sample1.read_data``             0.850
u_code         ``u_code.read_data``                1.449
u_corr0        ``u_corr0.read_data``               1.713
u_corr1        ``u_corr1.read_data``               1.411
u_factor0      ``u_factor0.read_data``             1.550
u_factor1      ``u_factor1.read_data``             2.610
u_vector       ``u_vector.read_data``              2.476
=============  ==================================  ======

For the RTL
-----------

No path fails at placement, but the clock tree will take some of the 0.6 to 0.8 ns. Two paths
are deep enough to pipeline now:

- ``pivot_unit`` hands its reciprocal out combinationally from the third stage. The 13 x 19 bit
  product of ``stage_three_seed`` and ``stage_three_error``, its rounding, shift and saturation,
  and then in ``solve_engine`` the lane entry multiplexer and the write into a lane's
  ``vector`` take 37 to 38 cells and 7.4 ns. A register on ``reciprocal`` (or on the product)
  would cut it in half, at one cycle more of pivot latency.
- The engine's stage one (``stage_one_value``, ``stage_one_clipped``) selects a lane's bias and
  accumulator, shifts, subtracts, rounds and clips in one cycle, 41 to 67 cells depending on the
  RTL copy. A register on the selected lane's bias and accumulator would split it.

Flow
----

The core reset reaches its 10,190 flops through a chain of 25 to 35 buffers (7.1 ns, +0.96 ns of
recovery slack), built by the repairs at the floorplan and after global placement. It meets.
A trial on a copy of the flow removed those buffers and inverter pairs before the repair step
and built a tree by location in their place, as for ``scan_en``. The repair then buffered the
tree's long top-level wires again, and the recovery slack came out at +0.77 ns, so the trial was
not kept. A tree with repeaters sized for its wires, such as the clock tree builder makes, is
still to be tried.

Equivalence and early sign-off
------------------------------

``make equivalence`` proved the synthesized netlist equal to the RTL (exit 0, 18 s in the checker
and 23 s for the target, 1.3 GB), with ``scan_en`` held at 0, ``scan_out`` left out and both
clocks listed. Glitches and crossings are not checked there. ``signoff run signoff/mud_top.toml
--early`` on the placed DEF passed sdc, constrained and exceptions and ended ``SIGNOFF PARTIAL``
with exit 0. In the copy of the tree the lock check had nothing to compare with, and on the
committed tree it passed.

=======================================  ==============
Figure                                   Run 005
=======================================  ==============
Core                                     2,574 x 1,716 um
Standard cells after placement           90,022, 1,364,563 um²
Utilization (cells and macros / core)    49.9%
Global placement overflow                0.0997
``make check-floorplan``                 78 passed
``make ci-place``                        14 passed
=======================================  ==============

In the run table, WNS is the worst setup slack at the slow corner (positive when met), the
overflow is that of global placement, and the cells are the placed standard cells, macros aside.
The DRC count stays empty until a run is routed.

Not checked
-----------

No clock tree, hold repair or routing was run, so hold (-0.664 ns at the fast corner with ideal
clocks), skew, the SRAMs' clock arrival and real wires are still to come. ``make core-size`` now
gives 1,480,000 um², 1.4% under ``CELL_AREA``, which was left as it is. Unit counts come from
each unit alone, so constants across unit boundaries are not folded as at the top. The sky130
reference was synthesized but not placed.
