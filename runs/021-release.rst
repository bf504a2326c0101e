Run 021: release 1.0
====================

The release was built from a clean checkout of commit 45a998a with an empty build folder, by
``make signoff SIGNOFF_FLAGS="--release --record"``. Synthesis and the layout to the ECO's GDS
took 12 minutes on 8 threads, and the DEF equals that of run 020 apart from its header. The
hand-off views were written and ``make handoff-check`` passed on both SDCs. The own checks
passed (below), and so did the sky130 configuration apart from its listed gate simulation.
The sign-off run of mud_top itself stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

So the record came first. ``signoff run signoff/mud_top.toml --record`` with every check but
DRC (30 passed) wrote runs/signoff.csv, which was committed as fe01fc9 (45a998a plus that file).
The release run then judged the same build at fe01fc9::

    PASS  drc          3 of 3 items passed, 1179 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       2 of 2 items passed, 35 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=13238 bench_cycles_per_set=3532 synth_cells=79653
    die_area_um2=4.329e+06 ... power_mw=52.182 period_ns=8.68 setup_slack_ns=0.23607
    hold_slack_ns=0.096512 ...
    SIGNOFF PASS mud_top: 32 passed; not applicable: frozen, levels

How the release run was started needs saying. It came from ``make -n signoff
SIGNOFF_FLAGS=--release``, meant as a dry run. The ``signoff`` recipe is one shell line that
calls ``$(MAKE)``, so make ran that line. Its sub-makes (hand-off views, own checks, the
current and end-fed checks) only printed their commands, while the two sign-off runs in the
line were real. The views that the run judged and the own checks below are therefore those of
the first ``make signoff`` on the same build an hour earlier, and the current-density check was
run by hand on the record run's IR tables. The same command had run twice before, 51 and 26 minutes
earlier. Each started a release run into the same folder, and each report was
emptied by the next run before it was read, so their verdicts are unknown.

Sign-off by mode and corner
---------------------------

======  ================  ==========  ==========
Mode    Corner            Setup       Hold
======  ================  ==========  ==========
func    slow, 1.08 V      +0.236 ns   +0.222 ns
func    typical, 1.20 V   +2.476 ns   +0.143 ns
func    fast, 1.32 V      +3.169 ns   +0.097 ns
shift   slow, 1.08 V      +20.42 ns   +0.222 ns
shift   fast, 1.32 V      +22.39 ns   +0.097 ns
======  ================  ==========  ==========

Own checks on this layout
-------------------------

==============================================  ===============================================
Check                                           Result
==============================================  ===============================================
``make check-floorplan``                        80 passed, 0 failed
``make clock-report``, tree before routing      1.903 ns, skew 0.200 ns (slow)
``make clock-report``, ECO's routed database    1.793 ns, skew 0.275 ns (slow); 0.803 ns,
                                                0.102 ns (fast)
the same with sign-off's SPEFs                  1.963 ns, 0.259 ns (slow); 1.002 ns, 0.128 ns
                                                (fast)
``make reset-check``                            every control output known after 400 cycles
``make crossing-check``                         835 phases, 0 on neither configuration
``make two-node-check``                         pass
``make scan-check`` on the routed netlist       9 chains, 1,254 to 1,255 flops on clk, 151 on
                                                ring_clk
``make gate-compare``                           192 soft transfers equal, sky130 and IHP
``make handoff-check``                          both SDCs clean
``make current-check`` (record run's tables)    pass, 28% of the limit at worst
``make ir-end-fed``                             0.23% on VDD, 0.20% on VSS
==============================================  ===============================================

Before and after
----------------

==============================  ===============  ===============
Figure                          Run 019          Run 021
==============================  ===============  ===============
setup slack, func, slow         +0.283 ns        +0.236 ns
hold slack, fast                +0.096 ns        +0.097 ns
throughput, cycles a set        3,539            3,532
latency, workload               13,238           13,238
latency, worst bench run        13,238           14,246 (``solve_wait``)
bench runs                      11               12
cell area                       1,436,186 um²    1,436,517 um²
power, typical                  52.2 mW          52.2 mW
IR drop, every pin / end-fed    0.04% / 0.21%    0.08% / 0.23%
mutants, all and control        86.7%, 85%       86.7%, 85%
==============================  ===============  ===============

What was not checked
--------------------

- The release's DRC left out the kit's extra rules, which the tool runs only outside a release
  for a block of this size. They passed on the layout of run 019. A run of them alone on this
  layout (``--only drc``, its own folder) was started after the release and stopped before it
  finished, so they are unchecked here.
- Density was not checked, since the block carries no fill.
- The crossing check did not search mode ``shift``. The SRAMs are the kit's black boxes in LVS.
