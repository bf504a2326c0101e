Run 019: whole sign-off of the routed block
===========================================

The layout of run 018 was rebuilt from commit b4a656f in the default build folder (the same
inputs as run 018, and the same figures: +0.283 ns of setup and +0.004 ns of hold before
the ECO, 188 hold buffers and 530 nets in the ECO, no router violation). ``signoff run
signoff/mud_top.toml --record`` then judged it, both modes, three corners.

Timing
------

Worst slack by sign-off, with extracted parasitics and 5% OCV:

======  ================  =========  =========
Mode    Corner            Setup      Hold
======  ================  =========  =========
func    slow, 1.08 V      +0.283 ns  +0.239 ns
func    typical, 1.20 V   +2.422 ns  +0.145 ns
func    fast, 1.32 V      +3.134 ns  +0.096 ns
shift   slow, 1.08 V      +20.30 ns  +0.239 ns
shift   fast, 1.32 V      +22.35 ns  +0.096 ns
======  ================  =========  =========

The flow's final report on the ECO's layout gives 2,274,239 um² of cells and macros, 53% of
the core. The eight macros take 838,053 um² of it (from their placed boxes), which leaves
1,436,186 um² of standard cells.

Own checks on this layout
-------------------------

===============================================  ==============================================
Check                                            Result
===============================================  ==============================================
``make check-floorplan`` (placed DEF)            80 checks pass
``make clock-report``, tree before routing       insertion 2.147 ns, skew 0.145 ns (slow)
``make clock-report``, ECO's routed database     insertion 1.994 ns, skew 0.215 ns (slow);
                                                 0.928 ns and 0.078 ns (fast)
``make scan-check`` on the routed netlist        9 chains flush and shift a random pattern
``make reset-check``                             every control output known after 400 cycles
``make gate-compare``                            192 soft transfers equal, sky130 and IHP
``make equivalence`` (placed netlist)            EQUIVALENT, exit 0
``make current-check``                           pass, worst segment at 27.2% of its limit
``make sram-report``                             read-path slack 0.836 ns (512x32, both), 0.968
                                                 to 2.470 ns (others), slow corner
``make crossing-check``                          835 ring-reset phases, each ends on the old
                                                 or the new configuration
``make two-node-check``                          two chained blocks, each with its own
                                                 registers and configuration
===============================================  ==============================================

The first whole run on this layout stopped in DRC when the machine went down. The build folder
was lost with it, so the layout was rebuilt from the same committed inputs (``make eco``, 14
minutes on 8 threads) and the whole run was repeated. The rebuilt layout gave the same figures
as before: 188 hold buffers and 530 nets in the ECO, the same slack in every mode and corner,
the same clock, SRAM and current figures. The checks above were run again on it.

Sign-off checks
---------------

Every check ran, in both modes and at the slow, typical and fast corners.

=============================================================  ==================================
Checks                                                         Result
=============================================================  ==================================
lock, design, size, bench (15 items), coverage, mutants        pass
structure, crossings, equiv, rtl, gatesim (22 items)           pass
placement, macros, grid, routing, antenna, ir, lvs             pass
slack (39 items), corners, clocks, electrical, sdc,            pass
constrained, exceptions, parasitics, power
drc (862 rules, the kit's extra rules included)                pass, in 12,449 s
goals (throughput and latency)                                 pass
levels, faults, record, frozen, rebuilt                        not applicable
=============================================================  ==================================

The run ended in::

    PASS  drc          3 of 3 items passed, 12449 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mud_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The extra DRC deck with the latch-up rules runs flat on one thread, and took most of the
run's 3.5 hours. The figures it recorded are in runs/signoff.csv, and the main ones are
52.2 mW on the workload at the typical corner (15.3 mW of it in the clock tree), 6.30 m of
signal wire, 74,542 cells with buffers and ties aside, and an insertion delay of 2.04 ns at
the slow corner by sign-off's own clock report.

Excerpts of the notes that sign-off printed::

    crossings  note: mode shift only shifts scan chains, and was not searched
    corners    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
               capacitance times 1.12 and 0.88
    ir         note: static, with ideal supplies: VDD over its 75 pin shapes on TopMetal1;
               VSS over its 78 pin shapes on TopMetal1
    lvs        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
               RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    rtl        note: not a full proof: 2571 of 33106 compare points rest on 20000 random
               cycles (u_corr_estimator.count_before[0], ...)

The ``rtl`` check proves most of the netlist against the RTL and simulates the rest. The
placed netlist was also proved equal to the RTL by the equivalence job of ``make
equivalence`` (exit 0), which leaves nothing to simulation.

Mutants
-------

The mutants check passed at 90% of all mutants and 85% of the control ones, with seven
survivors. Each was applied by hand to a copy of the RTL and run through all eleven bench
runs, and each survived there too. One was then caught by a better test. The stress run now
powers up a second time and runs a saturation case, in which a value clips in the first stage
of the engine's result path and nowhere else, and ``ERROR_FLAGS`` must read 0x04. With
``stage_one_clipped`` stuck at 0 it reads 0. ``signoff run --only
lock,design,bench,coverage,mutants`` on the new bench passed, with the other six left.

For the six, we found no input that shows them at the ports, and the reasons are:

===========================================  ==================================================
Survivor                                     Why no port shows it
===========================================  ==================================================
``u_corr0`` read data registered in write    The engine is the only reader and uses the
cycles                                       returned word only with its valid bit, which no
                                             write cycle sets.
lane 2, ``vector_valid[3]`` next value       The lane never takes entry 3 before it is
inverted                                     written, so the mutant only adds waits. Every
                                             soft transfer leaves in the same cycle in every
                                             run.
``MEMORY_FACTOR0`` match stuck at 1          The only read that it changes is the zero load
                                             of x-hat for set 2 after a reset, which is
                                             multiplied only by C[0], always zero.
``soft_erasure`` load condition inverted     Outside the load cycle the flop follows the
                                             status of the current user, which settles three
                                             cycles before the read returns.
``state == F1_WAVE`` stuck at 1 for the      The extra reloads happen only when the engine is
lane column                                  idle and give the value of the last real reload.
lane 1 ``stage_product_valid``, no reset     The first clock edge in reset loads it from a
                                             stage that reset holds at 0, since the core
                                             reset lasts at least two edges.
===========================================  ==================================================

These are arguments from reading the RTL and from probes in the bench, not proofs.

What was not checked
--------------------

- DRC ran without the kit's density rules, since the block has no metal fill.
- The crossing check did not search mode ``shift``.
- The SRAMs are the kit's black boxes in LVS, and their timing is the kit's Liberty.

The static drop with the grid fed only at both ends of each TopMetal1 stripe, the plan's worst
case, was judged afterwards by ``make ir-end-fed`` (sign-off's ``ir`` alone, on a configuration
written from the routed DEF with 50 feed points on VDD and 52 on VSS). It gave 0.21% on VDD
and 0.20% on VSS, against 3%.
