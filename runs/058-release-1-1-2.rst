Run 058: release 1.1.2
======================

Release 1.1.2 is release 1.1.1 with the status loop mended (run 057) and the tests that came
with it. It was built from a clean checkout of commit 5e21e17 with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran on it from the start: synthesis, the layout to the
ECO's GDS, sign-off's extraction, the hand-off views, the project's own checks and both sign-off
configurations. It took 54 min 37 s on 8 threads, at most 12.7 GB, and ended with exit status 0.

Same layout as run 057
----------------------

The synthesized netlist and the ECO's DEF (``6_final.def``) equal those of run 057's build byte
for byte. The GDS has the same 16,718,743 records, and the 412 that differ are the dates of the
library and of its structures (BGNLIB and BGNSTR). Every figure of sign-off equals run 057's:
setup slack +0.484 ns, hold +0.091 ns, 53.91 mW, static drop 0.053% (VDD) and 0.050% (VSS),
end-fed drop 0.22% (VDD) and 0.20% (VSS), die 4,563,448 um², 87,941 cells after synthesis. The
hand-off views rebuilt equal to the committed ones, ``make ir-end-fed`` wrote the committed
end-fed configuration again unchanged, and ``make picture`` on this build drew doc/layout.png
byte for byte.

Sign-off
--------

mud_top, with ``--release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  placement    3 of 3 items passed, 335 s
    PASS  antenna      1 of 1 items passed, 356 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  macros       15 of 15 items passed, 418 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        39 of 39 items passed, 496 s
    PASS  corners      12 of 12 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 700 s
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 702 s
    PASS  sdc          21 of 21 items passed, 704 s
    PASS  power        4 of 4 items passed, 719 s
    PASS  routing      6 of 6 items passed, 724 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  lvs          12 of 12 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1245 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1594 s
            note: not a full proof: 2570 of 35954 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 54 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mud_top: 32 passed; not applicable: frozen, levels

The mutants check caught 27 of 30 over all modules and 18 of 20 in control logic. The survivors
are 9, 16, 25, 105 and 108, the known five: the reads during a core reset catch run 057's mutant
3. Coverage was 98.73% of lines and 97.62% of branches. The faults check ran six faults, the
status snapshot's reset among them, which ``make crossing-check`` catches.

mud_top_sky130, with the checks it takes: lock, design, size, bench (16 of 16), coverage,
mutants and goals passed, and gatesim was open on its listed routed-netlist row alone
(``error final/build: the configuration has no files.odb``).

Project checks
--------------

==========================  =================================================================
check                       result
==========================  =================================================================
``handoff-check``           both SDCs clean on the netlist and SPEF
``model-check``             478 slacks at each corner, largest difference 6 ps (slow, typical),
                            3 ps (fast)
``netlist-spef-check``      0 names differ
``clock-report``            1.785 ns and 0.241 ns skew on the flow's extraction, 1.987 ns and
                            0.223 ns on sign-off's, within 2.7 ns and 0.6 ns
``reset-check``             every control output known after 400 cycles of each clock
``crossing-check``          835 configuration phases; 12,560 status phases, none failing, reads
                            at most 6.26 ``ring_clk`` periods old, nearest snapshot change
                            17.43 ns after a load edge
``two-node-check``          pass
``scan-check``              9 chains
``gate-compare``            192 soft transfers on each netlist, both runs passing
``current-check``           1,264,372 segments and vias within their limits
``ir-end-fed``              0.22% (VDD) and 0.20% (VSS)
``check-floorplan``         80 passed, 0 failed
==========================  =================================================================

CI passed in a fresh clone of e8e8229 with an empty HOME, in 8 min 56 s, exit 0, with the
placed netlist proved equal to the RTL (``EQUIVALENT``).

Not checked
-----------

The kit's extra DRC rules were not run in the release, as in every release of this size. They
passed on the same layout in run 057's build (15,757 s). The seed 2 and seed 3 draws of the
mutants ran afterwards (run 059), and ``make proofs`` was not run again,
since no unit that its proofs cover changed. No metal fill was added.
