Run 056: release 1.1.1
======================

Release 1.1.1 is release 1.1's design with the extended testbench of run 055. It was built from a
clean checkout of commit c52e82a with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it from the start: synthesis, the layout to the ECO's GDS,
sign-off's extraction, the hand-off views, the project's own checks and both sign-off
configurations. It took 61 min 33 s (3,693 s) on 8 threads and ended with exit status 0.
Commit c52e82a differs from release 1.1 (42bb819) in the testbench, its cases and their
generator, tests/faults and tests/formal, three measurement and proof targets of the Makefile,
signoff/mud_top.toml (two faults), runs/signoff.csv (the bench's new figures, renewed in a commit
of its own) and documents. Nothing in rtl/, constraints/ or flow/ changed.

Same design
-----------

The synthesized netlist equals run 054's byte for byte, and so does the ECO's DEF
(``6_final.def``). The GDS has the same 16,687,367 records, and the 409 that differ are the dates
of the library and of its structures (BGNLIB and BGNSTR). Every layout figure is run 054's:
setup slack +0.217 ns, hold +0.091 ns, 53.28 mW, static drop 0.089% (VDD) and 0.054% (VSS), end-fed
drop 0.21%, die 4,563,448 um², 87,891 cells after synthesis. ``make ir-end-fed`` wrote the
committed end-fed configuration again unchanged, and ``make picture`` on this build drew
doc/layout.png byte for byte.

Sign-off
--------

mud_top, with ``--release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 155 s
    PASS  placement    3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  antenna      1 of 1 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 528 s
    PASS  electrical   19 of 19 items passed, 529 s
    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  slack        39 of 39 items passed, 534 s
    PASS  macros       15 of 15 items passed, 538 s
    PASS  corners      12 of 12 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  clocks       16 of 16 items passed, 725 s
    PASS  constrained  19 of 19 items passed, 726 s
    PASS  exceptions   3 of 3 items passed, 727 s
    PASS  sdc          21 of 21 items passed, 732 s
    PASS  routing      6 of 6 items passed, 756 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  lvs          12 of 12 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1468 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1866 s
            note: not a full proof: 2569 of 35834 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 69 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mud_top: 32 passed; not applicable: frozen, levels

The mutants check caught 27 of 30 over all modules and 18 of 20 in control logic. Its survivors
are 9, 16, 23, 105 and 108, as in run 055. Coverage was 98.73% of lines and 97.61% of branches.
The lock now holds the two limits files alone, and both compared.

mud_top_sky130, with the checks it takes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 46 s
    OPEN  gatesim      12 of 13 items passed, 290 s
            error final/build: the configuration has no files.odb ... [open: the reference is synthesized only, ...]
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  goals        3 of 3 items passed, 0 s

Its one open item is the listed routed-netlist row. Every case of the bench, the three new ones
included, passes at the reference's line rate of 20 cycles a sample.

Project checks
--------------

==========================  =================================================================
check                       result
==========================  =================================================================
``handoff-check``           both SDCs clean on the netlist and SPEF
``model-check``             478 slacks at each corner, largest difference 5 ps (slow), 4 ps
``netlist-spef-check``      0 names differ
``clock-report``            1.830 ns and 0.265 ns skew on the flow's extraction, 2.011 ns and
                            0.238 ns on sign-off's, within 2.7 ns and 0.6 ns
``reset-check``             every control output known after 400 cycles of each clock
``crossing-check``          pass
``two-node-check``          pass
``scan-check``              9 chains
``gate-compare``            192 soft transfers on each netlist, both runs passing
``current-check``           1,257,278 segments and vias within their limits
``ir-end-fed``              0.21% (VDD) and 0.21% (VSS)
==========================  =================================================================

``make proofs`` ran on the same commit outside the release run, with all eight proofs passing,
the three new lane proofs in 6 to 14 minutes each.

CI passed in a fresh clone of 90c85dc with an empty HOME, in 8 min 51 s, exit 0.

Not checked
-----------

The kit's extra DRC rules were not run, as in every release of this size. They passed on the same
layout in run 052. No metal fill was added.
