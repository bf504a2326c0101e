Run 022: hand-off views that time as sign-off does
===================================================

Release 1.0's hand-off was read as chip integration would take it. To show each fault on what
was released, the layout of release 1.0 was rebuilt from its commit (bbc22d5) in a folder of its
own. Its ``make handoff`` gave models, LEF and SDCs byte for byte equal to those committed in
release 1.0, and ``signoff run --only parasitics`` extracted it as sign-off does.

Timing models
-------------

Release 1.0's models were written from the flow's own extraction (``6_final.spef``), whose clock
insertion delay reads about 0.17 ns below sign-off's. ``make model-check`` is new. It times 18
ports of every interface, setup and hold, on a model and on the hand-off netlist with the SPEF of
the same corner, under the same clocks, input slews, loads and 5% derates, and fails when a
slack differs by more than 20 ps. The clocks are propagated on both sides, since the model gives
its tree as clock tree path arcs. On release 1.0's models against the netlist and sign-off's
SPEFs of the same layout::

    port              check      model  netlist    diff
    smp_i[0]          setup      9.014    9.199  -0.185  over
    smp_i[0]          hold      -0.679   -0.884  +0.204  over
    soft_valid        setup      5.395    5.058  +0.337  over
    soft_valid        hold       2.838    3.128  -0.291  over
    MODEL ARCS FAIL slow: 36 slacks, 33 beyond 20 ps
    MODEL ARCS FAIL fast: 36 slacks, 35 beyond 20 ps

The models read optimistic on the hold of inputs and on the setup of outputs, by up to 0.34 ns.
``make handoff`` now runs ``signoff run --only parasitics`` on the final layout and writes each
model from sign-off's SPEF of its corner, one corner a session. Sign-off extracts and times a
typical corner as well, so there is now a typical model. The SPEFs handed off are the same files.
On release 1.0.1 (run 025) the check passes at every corner, and the largest difference is 3 ps.

Two things were learnt on the way. With ideal clocks the model's slacks were 1.7 to 2.4 ns off,
because the clock tree path arcs count only for a propagated clock. And the model's check arcs
hold the block's derates while its delay arcs do not: with the derates on the netlist side only,
the inputs agreed and the outputs were 0.18 ns off; with the same derates on both sides, as a
chip applies them, every port agrees.

Netlist and SPEF
----------------

The hand-off netlist was the flow's final netlist, which leaves out every cell without a logic
function, antenna diodes included. ``make netlist-spef-check`` is new: it compares the instance
and net names of the netlist with each SPEF. On release 1.0's pair::

    SPEF instances missing from the netlist: 9, for example ANTENNA_1, ANTENNA_2, ...
    NETLIST SPEF FAIL: 9 names differ

The netlist is now written from the final database by ``scripts/handoff_netlist.tcl``, which
leaves out only cells with supply pins alone. Written that way, release 1.0's netlist passes
against sign-off's SPEFs of its layout. Nets with one pin (89 unread SRAM outputs) are not in
the SPEFs, and the nine tie cells have no pin in them.

Liberty of the hand-off check
-----------------------------

``make handoff-check`` read the kit's standard-cell Liberty 0.1.4. The layout and sign-off time
with the flow platform's 0.1.3, which gives a clock tree about 1 ns shorter on the same block.
The check now reads the platform's release and the kit's SRAM views, as sign-off does.

SDC comment
-----------

The functional SDC began with a comment about the sky130 reference, and the hand-off SDC copied
it. The comment is gone, and the hand-off SDC's generator stops on a comment that names the other
kit. On release 1.0's functional SDC it stops with::

    handoff_sdc: a comment names the other kit: # Kit and clocks (the sky130 reference sets these first)

Input loads
-----------

Release 1.0's slow model gave the chip up to 258 fF to drive on ``scan_in[8]``, 243 fF on
``scan_in[3]`` and 155 fF on ``soft_ready``. Timing-driven global placement pulls each port
buffer toward its loads, up to 1,302 um from its pin here, so the wire in between hung on the
pin. ``flow/after_global_place.tcl`` now puts every input buffer back beside its pin and holds it
untouched. Three layouts were needed:

=========================================  ===================================================
layout                                     largest input loads, slow model
=========================================  ===================================================
release 1.0                                258 fF ``scan_in[8]``, 243 fF ``scan_in[3]``
buffers moved back to the pins             159 fF ``scan_in[1]``, 106 fF ``scan_in[0]``: repair
                                           replaced their buffers 540 and 920 um further in
buffers also held untouched                270 fF ``scan_mode``, which has no port buffer (case
                                           analysis) and which repair had buffered at the pin in
                                           release 1.0 by chance
scan_mode and scan_en get their own        9.3 fF ``scan_mode``; every other input 8.3 fF
                                           or less
=========================================  ===================================================

The extra DRC run of run 024 was started on the second and third layouts and stopped each time.

Dry run of make signoff
-----------------------

``make -n signoff`` ran the sign-off in release 1.0 (run 021), because the recipe line names
``$(MAKE)``. It now calls its sub-makes through a copy of ``MAKE`` taken when the Makefile is
read. A dry run on a built folder printed 65 lines, among them the three sign-off command lines,
changed no file under the build folder and started no sign-off process.

Not done
--------

The model check samples 18 ports a corner, not every arc. Nothing compares the LEF with the GDS
beyond sign-off's own checks of the layout.
