Run 001: first placement of the full RTL on the planned outline
=================================================================

The first netlist of the full RTL (eight lanes) was placed on the outline of the plan, which
assumed 0.65 mm² of cells after the clock tree and repair. The netlist alone has 1.162 mm² of
cells (82,230 of them, 10,182 flops), 2.5 times the planned 30,000 instances. The core of
2.81 mm² was 80% full at placement, against the band of 43% to 56% that leaves room for the
tree and repair. Global placement still converged (overflow 0.099), but nothing was left for
the router.

Timing was far off as well. The stock placement step runs only the electrical repair, so the
report after detailed placement shows the netlist unsized, with slews of up to 1.3 ns on
unbuffered nets of the operand file::

    wns max -6.46
    tns max -6562.51
    clk period_min = 15.14 fmax = 66.06

    Startpoint: u_solve_engine.column_base[0]$_DFFE_PP0P_
    Endpoint: u_solve_engine.u_operands.g_entry[16].value[3]$_DFF_P_
    -6.457   slack (VIOLATED)

Cause
-----

Two things: the outline was sized for the plan's cell area, and the flow has no setup repair
before the clock tree. A trial setup repair on this placement (``repair_timing -setup``,
11 s on 8 threads) brought the worst slack to -0.181 ns and the total to -1.76 ns even at 80%,
so most of the miss was sizing, not logic depth. The path that stayed, from
``u_pivot.stage_three_seed`` through the reciprocal product, its rounding and saturation and
the lane entry multiplexer into ``g_lane[5].u_lane.vector``, was 45 cells deep.

Fix
---

``CELL_AREA`` now holds the measured figure from ``make core-size`` (run 002), and a hook after
detailed placement repairs setup at the slow corner and legalizes again (``flow/place_timing.tcl``).

======================================  ===================  ====================
Figure                                  Run 001 (stock)      Trial setup repair
======================================  ===================  ====================
Core                                    2,052 x 1,368 um     same
Utilization (cells and macros / core)   79.8%                about 80%
Worst setup slack, slow corner          -6.457 ns            -0.181 ns
Total negative slack                    -6,562.5 ns          -1.76 ns
Worst hold slack, fast corner (ideal)   -0.683 ns            not run
======================================  ===================  ====================

Not checked
-----------

The trial repair was run outside the flow on the placed database, and its result was not kept.
Hold was not repaired, since with ideal clocks the misses into the SRAMs are not yet real.
