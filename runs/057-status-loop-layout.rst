Run 057: the status loop mended, and the block laid out again
==============================================================

The core's status snapshot was cleared by the core reset, which is asserted asynchronously. A
reset that fell inside the setup and hold window of the ``ring_clk`` edge that loads
``SET_COUNT``, ``ERROR_FLAGS`` and ``SLIP_COUNT`` changed the words under that load, so the ring
could keep a mix of the old and the cleared value (0x0035 between 0x00FF and 0x0000, say) for
about three ring cycles. No simulation showed it, since RTL has no metastability. The sign-off
crossing entry that called the snapshot qualified ("captured only after the synchronized toggle
has changed") was not true of that change.

Cause and fix
-------------

Removing the snapshot's reset alone would have moved the window to the release: the core also
cleared its toggle and its acknowledge synchronizer, so on its first edge after the release it
captured and toggled again while the ring could still be loading after the toggle's fall. A
capture on the edge that the reset's assertion meets could also take a mix of counts being
cleared. The fix (commit ``82cf0e0``) handles all three:

- the snapshot has no reset, and takes the counts from a register one ``clk`` cycle behind them,
  so the words it captures were stable for a cycle;
- the core's toggle flips only while the core runs (a flag cleared by the core reset), so a
  capture that the reset may have mixed is never offered to the ring, and the next replaces it;
- the core's half of the handshake is cleared only while ``rst_n`` and ``ring_rst_n`` are both
  low, through a third reset synchronizer on ``clk``, so a core reset alone leaves it aligned
  with the ring's.

A ring reset alone behaves as before. In the other direction the held configuration was already
captured into a shadow and applied only if the ring-alive flag stayed high for three cycles, and
every other signal between the domains is a one-bit toggle or level through a synchronizer, so no
other place needed a change. The crossing bench's configuration sweep still passes its 835 phases.

The crossing bench
------------------

A second sweep in ``make crossing-check`` (commit ``90ad5e6``) drives the status inputs from
counters that are cleared with the core, and places the fall and the rise of ``rst_n`` at 12,560
phases around the ring edges that load the status, at 115.2 MHz and at 76.8 MHz. It fails when a
snapshot word changes within 0.4 ns of a load edge, and when a status register holds a value that
the counts did not hold within the interface's bounds.

=====================================  ===========================  ===========================
RTL                                    load window                  exposed values
=====================================  ===========================  ===========================
before the fix (``7c2e043``)           427 phases change a word     within the bounds (RTL
                                       under a load                 shows no mix)
the fault patch on the fixed RTL       420 phases                   within the bounds
fixed RTL                              none; nearest change 17.4    oldest 6.26 periods (bound
                                       ns after, 124 ns before a    10); 5.82 before the fall
                                       load edge                    around a reset
=====================================  ===========================  ===========================

Typical failing line before the fix::

    115.2 MHz, ring start 7.31 ns, rst_n falls 0.38 ns before a load edge for 47.96 ns:
    changed a snapshot word within the window of a load (snapshot changed 0.380 ns before this
    load edge at 5178950.85 ns)

Seven of the 427 came from releases: the core toggled again 0.35 to 0.39 ns after a load edge.
The fault patch is tests/faults/status_snapshot_reset.patch. It is also a fault of sign-off's own
(``status_snapshot_reset``), and ``make crossing-check CROSSING_BAD=status`` runs it.

Layout
------

Synthesis gives 87,941 cells with 11,142 registers (87,891 and 11,102 before), and sign-off
``size`` counts 81,539 logic cells, 117 under the specification's 81,656 (81,391 before). The
cell area after the tree, repair and ECO is 1,564,350 um², 0.01% off the 1,564,185 um² that set
the outline, so the outline, the pins' regions and the grid stay. The pin placer orders the pins
within their regions from the placement, and 221 of the 245 signal pins moved (``ring_*`` now at
x = 514.08 to 635.04 um, ``soft_*`` at y = 187.74 to 223.02 um). ``make eco`` built the layout from synthesis with
the same scripts (about 11 minutes). Before the ECO sign-off's slack check gave +0.484 ns of setup
and -0.017 ns of hold at the fast corner. The ECO resized 168 cells and added 309 hold buffers,
and routed 810 nets again. Global routing left 155 gcell edges over the router's adjusted
capacity, all with free tracks, and detailed routing ended with no violation.

========================================  ======================  ======================
figure                                    release 1.1 (run 052)   this layout
========================================  ======================  ======================
setup slack, func, slow (ns)              +0.217                  +0.484
hold slack, fast (ns)                     +0.091                  +0.091
worst setup path                          a lane's clock-gate     lane 2's ``state[0]`` to
                                          enable                  ``bias[0][12]``
logic cells (sign-off ``size``)           81,391                  81,539
power, workload, typical (mW)             53.28                   53.91
static drop VDD / VSS                     0.089% / 0.054%         0.053% / 0.050%
``clk`` insertion / skew, sign-off's      2.011 / 0.238           1.987 / 0.223
extraction, slow (ns)
clock crossings, func                     430                     434
========================================  ======================  ======================

Sign-off record
---------------

``make signoff-record`` on commit ``a4c5546`` (every check but DRC, on this layout) passed all 30
checks it ran and wrote runs/signoff.csv (commit ``0e8d3e1``)::

    PASS  crossings    8 of 8 items passed, 163 s
    PASS  slack        39 of 39 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  lvs          12 of 12 items passed, 1183 s
    PASS  rtl          7 of 7 items passed, 1594 s
    PASS  faults       6 of 6 items passed, 60 s
    SIGNOFF PARTIAL mud_top (not signed off): 30 passed; not applicable: frozen, levels, record; not run: drc

The project's checks on the same build all passed: ``check-floorplan``, ``clock-report`` (1.785
ns and 0.241 ns on the flow's extraction, 1.987 ns and 0.223 ns on sign-off's), ``reset-check``,
``crossing-check``, ``two-node-check``, ``scan-check`` (9 chains, the eight on ``clk`` of 1,373
and 1,374 flops), ``gate-compare`` (192 soft transfers equal), ``handoff-check``,
``model-check`` (6 ps at most), ``netlist-spef-check``, ``current-check`` (1,264,372 segments
and vias within their limits, 25.1% of the limit at worst) and ``ir-end-fed`` (0.22% on VDD,
0.20% on VSS). ``make equivalence`` proved the placed netlist equal to the RTL (eqcheck, 58 s,
``EQUIVALENT``).

Mutants
-------

The new RTL moved the draw. It caught 26 of 30 over all modules and 18 of 20 in control logic,
the bar's least. One survivor is new: mutant 3, ``core_running`` stuck at 1, which lets the
toggle flip during a core reset, so the ring shows the cleared values while ``rst_n`` is still
low. That breaks the interface's rule for reads around a core reset, but no test read the status
while the core was in reset. The others (9, 16, 25, 105 and 108) are the known survivors, 25
being the engine's return select that was 23 before.

Commit ``5e21e17`` answers it: the ring run and both core-reset runs now read the three
registers twelve times while a core reset of about 24 ring cycles is held, and each read must
return the value from before the reset. With sign-off's mutated build of this run and
``+signoff_mutant=3`` all three fail at 8.68 ns and at 13.02 ns, and the same build passes them
without the mutant::

    BENCH FAIL ring: SLIP_COUNT (0x0a) read 5.8 ring_clk periods after rst_n fell returned 0000,
    expected 0002 from before the core reset (clk cycle 15827)

The crossing bench had the same gap: its check of exposed values took the cleared counts of the
reset as true. It now takes only values from before the fall until ``rst_n`` rises, and a copy
with ``core_running`` stuck at 1 fails 1,434 phases, where the bench before passed it.

Not checked
-----------

DRC was not part of the record. Sign-off's ``drc`` alone, on the same build and so with the kit's
extra rules, passed afterwards in 15,757 s (``PASS drc 3 of 3 items passed``, density not
checked). The stricter antenna reading of run 053 was measured on release 1.1's layout and not
repeated on this one.
