Run 007: the project's own checks beside sign-off
=================================================

mud_top gets four checks that sign-off does not make: reset from an unknown state, a scan
shift through every chain, a comparison of the sky130 and IHP netlists on the workload, and the
current density of the supply grid. Each has its own make target and writes under
``build/checks``. They ran on commit c1103cd with the layout work of that morning uncommitted
in the tree. Each check was also run once on a bad input and failed as it should.

Results
-------

=================  ===================================================  ===========  ======  ============
Target             Input                                                Result       Time    Bad input
=================  ===================================================  ===========  ======  ============
``reset-check``    RTL, four states from X                              pass         5 s     failed
``scan-check``     placed, stitched IHP netlist of 06:59                pass         13 s    failed
``gate-compare``   sky130 and IHP synthesized netlists, workload run    pass         76 s    failed
``current-check``  hand-made tables in ``tests/cases/current``          not run      1 s     failed
=================  ===================================================  ===========  ======  ============

Reset
-----

The testbench (``tests/reset_check_tb.sv``) holds ``rst_n`` and ``ring_rst_n`` low for four
ring_clk cycles (23 clk cycles) from X, releases them off the clock edges, waits three edges of
each clock, and then samples ``smp_ready``, ``trk_ready``, ``soft_valid`` and ``scan_out`` on 400
clk cycles and ``ring_in_ready`` and ``ring_out_valid`` on 400 ring_clk cycles with idle inputs::

    RESET CHECK PASS: 400 clk and 400 ring_clk cycles with every control output known

``make reset-check RESET_BAD=1`` runs it on a copy of ``soft_output.sv`` whose ``soft_valid``
has lost its reset. It failed with ``soft_valid`` at X from 208 ns on, in all 400 samples.

Scan
----

The layout tool writes the netlist of the placed DEF. ``scripts/scan_chains.py`` traces every chain from
``scan_in`` through buffers to ``scan_out`` and compares the lengths with the stitching lines of the
placement log. All 10,190 scan flops lie in the nine chains, none inverted:

=======  ========  =====
Chain    Clock     Flops
=======  ========  =====
0        clk       1,254
1 to 7   clk       1,255
8        ring_clk  151
=======  ========  =====

The netlist then runs in the simulator's Verilator interface with cell models from the typical Liberty
and our own model of ``sg13g2_slgcp_1``. With ``scan_mode`` and ``scan_en`` high, each chain takes
a 0011 flush of twice its length and then random bits of twice its length, and every bit must
come out exactly a chain length later. All nine did. The build took about 5 s and the run 0.1 s.

``make scan-check SCAN_CUT=3:600`` ties the scan input of flop 600 of chain 3 low in a copy::

    SCAN CHECK FAIL: chain 3: 1254 flush and 1247 random bits wrong; the random pattern comes out at no lag up to 2510

Gate comparison
---------------

Both netlists ran the workload with ``tests/soft_trace.sv`` bound into the testbench, which
prints each soft transfer. The IHP synthesized netlist was ``build/mud_top/synth/mud_top.v``
(current with the RTL). The sky130 one in ``build/mud_top_sky130`` was older than the RTL, so it
was synthesized again into ``build/checks/sky130`` (54,739 cells) and given as ``GATE_SKY130``.

=======  ========  ==========  ==============  ==========  ======
Netlist  Period    Transfers   latency_cycles  Verdict     Run
=======  ========  ==========  ==============  ==========  ======
sky130   13.02 ns  192         13,238          BENCH PASS  44 s
IHP      8.68 ns   192         13,238          BENCH PASS  22 s
=======  ========  ==========  ==============  ==========  ======

All 192 transfers agree in user, both values, erasure and slip. Note that none falls in the same
clk cycle in both runs (the sky130 run is 76 cycles earlier throughout), because the ring's
configuration arrives after a different number of clk cycles at the two periods. With
``GATE_BAD=1`` the IHP log is copied with the ``i`` value of transfer 5 changed, and the
comparison failed on exactly that transfer.

Current density
---------------

The full sign-off run had not written ``build/signoff_full/ir`` during this work, so the check
has not run on the design. ``scripts/current_check.py`` takes the limits from the technology LEF
(mA per um of width, and per cut on cut layers, as ``signoff help closing`` gives them), the wire
widths and cut counts from the DEF, and the currents from ``NET.current.csv``. It was tested on a
small layout with a Metal1 rail, Metal4 and Metal5 stripes and a six-cut Via4:

=====  ===================================  =========
Case   Worst                                Result
=====  ===================================  =========
good   Via4 2.0 mA of 2.4 mA (83%)          pass
bad    Metal1 0.50 mA of 0.44 mA (114%)     fail, 2 over
none   ``VDD.voltage.csv`` missing          fail
=====  ===================================  =========

Not run or not checked
----------------------

- ``current-check`` on the design, for want of the sign-off IR tables. Which node psm reports
  for a via array was not seen, so the match of a via row to its cut count is untested on real
  output. Rows that lie on no wire or via of the DEF take the minimum width or one cut.
- The scan check shifts only. Capture and the scan path's timing are not simulated, and the SRAM
  outputs are not observed.
- The gate comparison covers the workload run alone, not the other ten bench runs, and uses
  synthesized netlists, not the routed one.
- The reset check holds every data input idle and looks at control outputs only.
