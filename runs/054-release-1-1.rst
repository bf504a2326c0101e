Run 054: release 1.1
====================

Release 1.1 was built from a clean checkout of commit 42bb819 with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran on it from the start: synthesis, the layout to the
ECO's GDS, sign-off's extraction, the hand-off views, the project's own checks and both sign-off
configurations. It took 61 min 11 s (3,671 s) on 8 threads and ended with exit status 0.
Commit 42bb819 differs from the layout of run 052 (commit e5ca4f3) only in the locked limits,
whose die-area goal now follows the outline (at most 4,564,000 um²), in signoff/pending, which no
longer lists that goal, and in documents. runs/signoff.csv was not renewed: the record check
compared the run with the figures of run 052 and passed.

A first attempt, from a checkout in another folder, was stopped after 22 minutes, once sign-off's
``lock`` gave N/A because it found no locked copy beside that checkout. A release must compare
the lock, so the run was started again from a checkout where it does.

Sign-off
--------

mud_top, with ``--release``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  crossings    7 of 7 items passed, 150 s
    PASS  placement    3 of 3 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  grid         7 of 7 items passed, 351 s
    PASS  parasitics   3 of 3 items passed, 474 s
    PASS  electrical   19 of 19 items passed, 475 s
    PASS  slack        39 of 39 items passed, 482 s
    PASS  corners      12 of 12 items passed, 489 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  macros       15 of 15 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  clocks       16 of 16 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 683 s
    PASS  constrained  19 of 19 items passed, 683 s
    PASS  sdc          21 of 21 items passed, 684 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  power        4 of 4 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1127 s
    PASS  lvs          12 of 12 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1506 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1848 s
            note: not a full proof: 2569 of 35834 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 50 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mud_top: 32 passed; not applicable: frozen, levels

The DRC ran the main deck, 590 rules, with no marker. The kit's extra rules, which a release of
this size leaves out, ran on the same layout in run 052 (16,131 s) with no marker. The notes that
are not shown above say the same as in run 052: black-box macros in LVS and DRC, activity
without cell delays for power, nominal RC corners, the router checker's skipped rules, scan
outputs left out of the ``rtl`` comparison, and the seven mutant survivors.

mud_top_sky130, with the groups that the reference takes::

    PASS  lock, design, size, bench, coverage, mutants, goals
    OPEN  gatesim      12 of 13 items passed, 259 s
            error final/build: the configuration has no files.odb (the routed database; files.def
            serves too) [open: the reference is synthesized only, as the requirements set, ...]
    SIGNOFF PARTIAL mud_top_sky130 (not signed off): 7 passed; open: gatesim; not run: ...

Its one open item is its listed row. Its bench gives 2,353 cycles a set and a latency of 8,999
cycles (9,492 in the worst run, 9,495 on the queue case) at 76.8 MHz, with 5 solve waits of up to
287 cycles.

Project checks
--------------

=============================  ==================================================================
check                          result
=============================  ==================================================================
``handoff-check``              both mode SDCs read alone on the hand-off netlist and slow SPEF
``model-check``                242 ports, 478 slacks a corner; at most 5 ps (slow) and 4 ps
                               (typical, fast) from the netlist
``netlist-spef-check``         0 names differ
``check-floorplan``            80 passed, 0 failed; placed utilization 51.59% (band 51.09% to
                               52.13%)
``clock-report``, tree         1.931 ns, skew 0.195 ns (slow, placement estimate)
``clock-report``, ECO          1.830 / 0.265 ns on the flow's extraction; 2.011 / 0.238 ns on
                               sign-off's (slow)
``reset-check``                400 clk and 400 ring_clk cycles with every control output known
``crossing-check``             835 phases, 395 ended on the old configuration, 440 on the new
``two-node-check``             pass
``scan-check``                 9 chains (1,368, 7 x 1,369 and 151 flops)
``gate-compare``               192 soft transfers equal
``current-check``              1,257,278 segments and vias, worst 25.7% of its limit
``ir-end-fed``                 0.21% on VDD and VSS (2.54 and 2.50 mV), 52 feeds a net
=============================  ==================================================================

Figures against run 052
-----------------------

No figure differs from run 052. The ECO DEF equals run 052's apart from its header, and the GDS
equals it record for record (16,687,367 records) apart from the dates of 409 library and structure
records. Setup and hold by mode and corner:

======  ================  ==========  ==========
Mode    Corner            Setup       Hold
======  ================  ==========  ==========
func    slow, 1.08 V      +0.217 ns   +0.228 ns
func    typical, 1.20 V   +2.478 ns   +0.148 ns
func    fast, 1.32 V      +3.143 ns   +0.091 ns
shift   slow, 1.08 V      +20.34 ns   +0.228 ns
shift   typical, 1.20 V   +21.70 ns   +0.148 ns
shift   fast, 1.32 V      +22.36 ns   +0.091 ns
======  ================  ==========  ==========

Power 53.28 mW (internal 37.4, switching 15.8, leakage 0.02; clock tree 15.3, sequential 30.8,
combinational 6.3, SRAMs 0.83 mW) over the workload of 517.8 us. IR drop fed on every pin 0.089%
(VDD, 1.07 mV) and 0.054% (VSS, 0.64 mV). Coverage 98.6% of lines and 97.4% of branches; mutants
27 of 30 and 16 of 20 (control). 81,391 logic cells, 11,102 registers.

``make picture`` on this build drew a picture equal byte for byte to run 052's, which is now
doc/layout.png.

``make ir-end-fed`` writes signoff/mud_top_end_fed.toml from the routed DEF before it runs. The
committed copy still held release 1.0.1's feed points (25 VDD stripes, ends at y = 1,700 um); the
runs of 052 and 054 wrote and used those of release 1.1 (26 stripes a net, ends at y = 1,745.36
um), which are now committed.

The clock tree keeps seven tree cells across a macro row, which the flow's log lists (FLW-0932),
as in run 052.

CI
--

``.ci/run`` passed in a fresh clone of a5661af, the commit that brought this record and the
README of the release, with an empty HOME, in 9 min 46 s. It left only the Python caches of
model/ and scripts/ in the checkout, which .gitignore now names.

Release 1.0.1 against release 1.1
---------------------------------

The results table of the README before this release, with release 1.0.1's figures (run 025 unless
a row names another run) and those of release 1.1 as they stood at run 052. The release run gave
the same release 1.1 figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0.1
     - release 1.1
     - source
   * - throughput, cycles per symbol set
     - 3,840
     - 3,532
     - 2,353 (run 046); the specification's target is 2,432
     - bench ``throughput``
   * - latency, cycles from a symbol's last sample
     - 15,360
     - 13,238 (workload), 14,246 (worst run, ``solve_wait``)
     - 12,804 (workload), 13,322 (worst run) (run 046)
     - bench, goals ``bench_latency_cycles`` and ``bench_max_latency_cycles``
   * - bench runs bit-exact to the model
     - all
     - 12 of 12 (16 of 16 items)
     - 12 of 12 (16 of 16 items) (run 046)
     - sign-off ``bench``
   * - line and branch coverage
     - 90%
     - 98.7%, 96.4%
     - 98.6%, 97.4% (run 046)
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 85%, 70%
     - 86.7%, 85%
     - 90%, 80% (run 046)
     - sign-off ``mutants``
   * - pivot loop, read of r[j] to the first read that sees r[j+1]
     - 14 cycles
     - 14 cycles (13 for pivot 1), longest over every bench run
     - 13 cycles in every run (runs 032 and 046)
     - RTL assertion in every simulation, run 020; sign-off ``faults``
   * - setup slack, slow corner, 5% OCV, 260 ps
     - 0
     - +0.338 ns (func), +20.45 ns (shift)
     - +0.217 ns (func), +20.34 ns (shift); +0.567 ns on the trial's
       outline (run 047), the difference explained in run 051
     - sign-off ``slack``
   * - hold slack, fast corner
     - 0
     - +0.098 ns (both modes)
     - +0.091 ns (both modes); +0.077 ns on the trial's outline (run 047)
     - sign-off ``slack``
   * - clock insertion delay and skew, slow corner
     - 2.7 ns, 0.6 ns
     - 1.847 ns, 0.266 ns (flow's extraction); 2.258 ns, 0.477 ns (sign-off's)
     - 1.830 ns, 0.265 ns (flow's extraction); 2.011 ns, 0.238 ns
       (sign-off's)
     - ``make clock-report`` on the routed block; doc/integration.rst
   * - outline
     - 3:2, 53%; die area at most 4,564,000 um²
     - 2,544.96 x 1,701.00 um (4,328,977 um²), 53.0%
     - 2,613.12 x 1,746.36 um (4,563,448 um²), 53%,
       from 1,564,185 um² of cells after the ECO (runs 047 and 048)
     - sign-off ``placement`` and ``goals``
   * - cells, buffers and ties aside
     - 90,000
     - 74,233
     - 81,391 (run 046), against the specification's 81,656
     - sign-off ``size``
   * - power on the sustained workload, typical corner
     - none set
     - 52.6 mW, of which 15.6 mW in the clock tree
     - 53.3 mW, of which 15.3 mW in the clock tree
     - sign-off ``power``
   * - static IR drop on each rail
     - 3%
     - 0.05% fed on every TopMetal1 pin, 0.20% fed only at the stripes' ends
     - 0.089% fed on every TopMetal1 pin, 0.21% fed only at the stripes' ends
     - sign-off ``ir`` and ``make ir-end-fed``
   * - current density of the grid
     - the LEF's DC limits
     - 24% of the limit at worst
     - 25.7% of the limit at worst
     - ``make current-check``
   * - placement, grid, routing, antennas, LVS
     - clean
     - clean
     - clean; antennas also clean under a stricter reading of the kit's
       deck, in which a driver protects a gate only once the layers so far
       join them (run 053)
     - sign-off; run 053 for the stricter reading
   * - DRC, with the kit's extra rules
     - clean
     - clean, with and without the extra rules (862 and 590 rules)
     - clean with the extra rules (16,131 s)
     - sign-off ``drc`` (release 1.0.1: release run, run 025, and extra rules, run 024;
       release 1.1: run 052)
   * - clock-domain crossings, both modes
     - clean
     - clean in mode func, with 430 crossings each on its listed scheme. Mode shift was not
       searched. Sign-off takes that mode to shift scan chains only, so its entry for the resets
       in shift matched nothing, and ``make crossing-check`` simulates the RTL of the
       configuration crossing and its synchronizers with ``scan_mode`` low, which is mode func
       (run 043)
     - clean in mode func, 430 crossings; mode
       shift not searched. In shift every flop takes its scan input, and
       ``make scan-check`` finds each chain on one clock, so no data passes
       between the clocks in that mode (an argument, not a search)
     - sign-off ``crossings``; ``make crossing-check``
   * - equivalence of the routed netlist with the RTL
     - equivalent
     - equivalent
     - placed netlist equivalent (``make
       equivalence``, run 045); routed against placed
       netlist equivalent (sign-off ``equiv``);
       sign-off ``rtl`` passes
     - sign-off ``equiv`` and ``rtl``; ``make equivalence`` on the placed
       netlist (a full proof)
   * - hand-off views equal to the layout's
     - equal
     - 6 of 6 (LEF, slow, typical and fast models, func and shift SDCs)
     - 6 of 6, views rebuilt for the new layout
     - sign-off ``rebuilt``
   * - timing models against the netlist and sign-off's SPEFs
     - within 20 ps
     - 3 ps at most, 108 slacks at three corners
     - 5 ps at most, 478 slacks (every port) at each of three corners
     - ``make model-check``
   * - hand-off netlist against its SPEFs
     - same names
     - same names, three corners
     - same names, three corners
     - ``make netlist-spef-check``
   * - hand-off SDCs read alone on the netlist and SPEF
     - clean
     - clean, both modes
     - clean, both modes
     - ``make handoff-check``
   * - load of an input pin on the chip, clocks aside
     - none set
     - 9.3 fF at most (a buffer beside every pin)
     - 8.9 fF at most (``trk_code[41]``)
     - slow model
   * - ring reset during a configuration copy
     - old or new value only
     - 835 of 835 phases
     - 835 of 835 phases (RTL)
     - ``make crossing-check``
   * - two blocks on one ring, different node numbers
     - each its own configuration
     - pass
     - pass (RTL)
     - ``make two-node-check``
   * - scan chains, flush and pattern on the routed netlist
     - 9 chains
     - 9 chains pass
     - 9 chains pass on the routed netlist (11,102 flops)
     - ``make scan-check``
   * - control outputs known after reset (four-state)
     - all
     - all
     - all (RTL)
     - ``make reset-check``
   * - sky130 reference at its own line rate (76.8 MHz, 20 cycles a sample)
     - 2,560 cycles a set; latency 10,240
     - 3,532 cycles a set; latency 18,478; 4 of 12 runs pass (missed, run 023)
     - 2,353 cycles a set; latency 8,999, worst 9,492; 12 of 12 runs pass
       (run 046)
     - sign-off ``bench`` and ``goals`` of mud_top_sky130
   * - sky130 reference against IHP, sustained workload
     - bit-identical, both runs passing
     - 192 of 192 soft transfers equal; fails, because the reference's run
       misses its latency
     - 192 of 192 equal, both runs passing (run 046)
     - ``make gate-compare``

