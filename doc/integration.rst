Integrating mud_top
===================

``mud_top`` is one flat hard block of 2,613.12 x 1,746.36 um on IHP SG13G2, with eight SRAM
macros inside it. Its die of 4,563,448 um² is what release 1.1's 1,564,185 um² of cells after the
clock tree, repair and ECO and its 838,053 um² of macros give at 3:2 and 53% of the core, with
one row and five sites all round, and the specification's die-area goal of at most 4,564,000 um²
follows it (run 048). It runs ``clk`` at 115.2 MHz and ``ring_clk`` at 20 MHz, takes its supply on
TopMetal1 and leaves TopMetal2 to the chip. The gateway demodulator holds four of them, one per
carrier. This note gives what the chip team needs to place, supply, clock and test them. The
ports and their behaviour are in the interface specification.

The views in ``handoff/`` and every figure below come from the routed block of release 1.1.2 after
its ECO, unless a command or another run is named with it. Release 1.1.2 mends the status loop
between the two clocks, so the block was laid out again from synthesis with the same scripts,
floorplan, outline and grid. Its layout and its sign-off record, which ran every check but DRC, are
those of run 057, made from commit ``a4c5546``, whose hand-off views are the committed ones. Its
1,564,352 um² of cells after the ECO fill the same die at 53% of the core with the macros. Its
release run (run 058), a clean build of commit ``5e21e17``, ended in ``SIGNOFF PASS mud_top`` and
built the same netlist and ECO DEF byte for byte and the same GDS but for the dates, with the same
figures and hand-off views, so every figure below that names run 057 holds for the release. Release
1.1 and release 1.1.1 (release runs 054 and 056) had the layout of run 052, and release 1.0.1's
views are those of commit ``4f94653``.

Views
-----

``make handoff`` writes the views from the ECO's routed database and from sign-off's own
extraction of it (``signoff run --only parasitics``). The abstract, the timing models and the
constraints are committed in ``handoff/``. The GDS, the netlist and the SPEFs are built by ``make
handoff`` into the build folder and are not committed. Every timing view was written and checked
with the flow platform's standard-cell Liberty, release 0.1.3, and the kit's SRAM Liberty, which
is what the layout and sign-off time with. The kit's own standard-cell release 0.1.4 has other
tables and gives a different clock tree delay.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - abstract
     - ``handoff/mud_top.lef``
     - yes
   * - timing model, slow corner (1.08 V, 125 C)
     - ``handoff/mud_top_slow.lib``
     - yes
   * - timing model, typical corner (1.20 V, 25 C)
     - ``handoff/mud_top_typ.lib``
     - yes
   * - timing model, fast corner (1.32 V, -40 C)
     - ``handoff/mud_top_fast.lib``
     - yes
   * - constraints, functional mode
     - ``handoff/func.sdc``
     - yes
   * - constraints, scan shift mode
     - ``handoff/shift.sdc``
     - yes
   * - layout
     - ``mud_top.gds``
     - no, built by ``make handoff``
   * - routed netlist, antenna diodes included
     - ``mud_top.v``
     - no, built by ``make handoff``
   * - parasitics, sign-off's extraction, one file a corner
     - ``mud_top_slow.spef``, ``mud_top_typ.spef``, ``mud_top_fast.spef``
     - no, built by ``make handoff``

The chip needs the GDS for its fill and its DRC and LVS over the block, since the abstract only
marks the whole outline as occupied.

Changes from release 1.0.1
--------------------------

Release 1.1 changes the engine and the despreader inside the block. Its ports, their protocol, the
clocks, the modes, the port budgets and the pin layers are those of release 1.0.1, and the soft
symbols leave earlier, since a symbol set takes 2,353 engine cycles in place of 3,532 (run 046).
The hand-off constraints (``handoff/func.sdc``, ``handoff/shift.sdc``) name another register as the
budgets' reference, the one that the constraints find at the mean clock arrival of this layout.
What the chip sees change is below. Release 1.0.1's figures are those of its release run (run 025),
and release 1.1's those of its layout's whole sign-off (run 052), which its release run (run 054)
measured again, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - what the chip does
   * - outline (um)
     - 2,544.96 x 1,701.00
     - 2,613.12 x 1,746.36 (run 048)
     - replaces the abstract and moves its neighbours
   * - ring pins on the north edge, x (um)
     - 413.28 to 525.60
     - 517.92 to 641.76
     - moves the ring's route; every other pin keeps its position
   * - TopMetal1 stripes, VDD / VSS
     - 25 / 26, VDD centres 77.4 to 2,477.4
     - 26 / 26, VDD centres 77.4 to 2,577.4
     - lands its TopMetal2 on the added VDD stripe too
   * - supply current, workload
     - 43.8 mA
     - 44.4 mA
     -
   * - static drop, end-fed, VDD / VSS
     - 0.20% / 0.19%
     - 0.21% / 0.21%
     - feeds both ends of every stripe, as before
   * - ``clk`` insertion and skew, slow, sign-off's extraction (ns)
     - 2.258 / 0.477
     - 2.011 / 0.238
     - balances its tree to the new insertion
   * - ``clk`` insertion, mean over the port registers, slow / typical / fast (ns)
     - 1.847 / 1.266 / 0.935
     - 1.824 / 1.249 / 0.921
     -
   * - ``ring_clk`` insertion, mean, slow / typical / fast (ns)
     - 0.401 / 0.267 / 0.192
     - 0.373 / 0.243 / 0.172
     -
   * - models' ``clk`` tree paths, slow (ns)
     - 1.670 to 2.124
     - 1.648 to 1.874
     - reads the new timing models
   * - models' ``ring_clk`` tree paths, slow (ns)
     - 0.379 to 0.388
     - 0.351 to 0.363
     -
   * - ring ports, clock-to-output / setup, slow (ns)
     - about 3 / 2.5
     - at most 3.6 / 3.0
     - keeps the ring's wires within the port budgets below
   * - largest input load (fF)
     - 9.3 (``scan_mode``)
     - 8.9 (``trk_code[41]``)
     -
   * - ``clk`` / ``ring_clk`` load (fF)
     - 78 / 77
     - 96 / 69
     -
   * - model-check, largest slack difference
     - 8 ps over 18 ports of each interface
     - 5 ps over all 242 ports, 478 slacks a corner
     -
   * - scan flops, longest chain, one load at 25 MHz
     - 10,190, 1,255, 50.2 us
     - 11,102, 1,369, 54.8 us
     - lengthens its test program's shifts
   * - power, workload, typical corner (mW)
     - 52.6, 15.6 of it in the clock tree
     - 53.3, 15.3 of it in the clock tree
     -
   * - setup / hold slack left for fill, func mode (ns)
     - +0.338 / +0.098
     - +0.217 / +0.091
     - times the block with its fill, as before

Changes from release 1.1.1
--------------------------

Release 1.1.2 changes only the status loop inside the block. A core reset alone no longer clears
the status that the core last captured or its half of the status handshake, so a read of
``SET_COUNT``, ``ERROR_FLAGS`` or ``SLIP_COUNT`` around a core reset returns either the values
captured last before the reset or values captured after it, and never a mix of the two (interface
specification, section Status registers around a core reset). The ports, registers, clocks,
modes and port budgets are those of release 1.1.1.

The layout was built again from synthesis. Its outline, its 26 TopMetal1 stripes of each net with
their pin shapes, and the obstructions of the abstract are those of release 1.1.1. The signal pins
keep their edges, layers and pin regions, but the flow's pin placement put 221 of the 245 at
other positions inside their groups, by up to 65 um, so the chip must route to the pins of the
new abstract. The hand-off constraints name other reference registers for the budgets, again
those at the mean clock arrival of the layout (``u_solve_engine.return_pipe[76]`` for ``clk``
and ``u_ring_slave.user_mask[9]`` for ``ring_clk``). The figures of the table above that differ
are below, with release 1.1.1's from run 052 and release 1.1.2's from run 057.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.1.2
     - what the chip does
   * - ring pins on the north edge, x (um)
     - 517.92 to 641.76
     - 514.08 to 635.04
     - routes the ring to the new positions
   * - other signal pins
     - ``soft_*`` from y = 189.42 um
     - 146 of 169 at other positions in their groups (``clk`` and ``ring_clk`` stay), ``soft_*``
       from y = 187.74 um
     - routes to the new positions
   * - supply current, workload
     - 44.4 mA
     - 44.9 mA
     -
   * - static drop, end-fed, VDD / VSS
     - 0.21% / 0.21%
     - 0.22% / 0.20%
     - feeds both ends of every stripe, as before
   * - ``clk`` insertion and skew, slow, sign-off's extraction (ns)
     - 2.011 / 0.238
     - 1.987 / 0.223
     - balances its tree to the new insertion
   * - ``clk`` insertion, mean over the port registers, slow / typical / fast (ns)
     - 1.824 / 1.249 / 0.921
     - 1.784 / 1.223 / 0.906
     -
   * - ``ring_clk`` insertion, mean, slow / typical / fast (ns)
     - 0.373 / 0.243 / 0.172
     - 0.394 / 0.258 / 0.181
     -
   * - models' ``clk`` tree paths, slow (ns)
     - 1.648 to 1.874
     - 1.663 to 1.875
     - reads the new timing models
   * - models' ``ring_clk`` tree paths, slow (ns)
     - 0.351 to 0.363
     - 0.367 to 0.377
     -
   * - ring ports, clock-to-output / setup, slow (ns)
     - at most 3.6 / 3.0
     - at most 3.8 / 2.7
     - keeps the ring's wires within the port budgets, as before
   * - largest input load (fF)
     - 8.9 (``trk_code[41]``)
     - 8.6 (``smp_i[2]``)
     -
   * - ``clk`` / ``ring_clk`` load (fF)
     - 96 / 69
     - 67 / 74
     -
   * - model-check, largest slack difference
     - 5 ps over all 242 ports, 478 slacks a corner
     - 6 ps over all 242 ports, 478 slacks a corner
     -
   * - scan flops, longest chain, one load at 25 MHz
     - 11,102, 1,369, 54.8 us
     - 11,142, 1,374, 55.0 us
     - lengthens its test program's shifts
   * - power, workload, typical corner (mW)
     - 53.3, 15.3 of it in the clock tree
     - 53.9, 15.7 of it in the clock tree
     -
   * - setup / hold slack left for fill, func mode (ns)
     - +0.217 / +0.091
     - +0.484 / +0.091
     - times the block with its fill, as before

Four blocks on one ring
-----------------------

The four instances share one configuration ring. The ring controller's output goes to the first
block's ``ring_in``, each block's ``ring_out`` goes to the next block's ``ring_in``, and the last
block's ``ring_out`` returns to the controller. Every block forwards every frame in arrival order
and executes only the frames whose node field equals its own ``ring_in_node``. The order of the
blocks on the ring therefore changes no result. Each block holds one frame, so a frame's round
trip grows by at least one ``ring_clk`` cycle per block, and the controller takes a read result
only from its frame when it comes back. We suggest the order of the blocks along the floorplan,
to keep the ring's links short.

``ring_in_node[6:0]`` is tied to a constant by the chip, once per instance, with tie cells. The
four numbers must differ from each other and from every other node on the ring. For example:

.. list-table::
   :header-rows: 1

   * - instance
     - carrier
     - ``ring_in_node``
     - ring position
   * - ``u_mud0``
     - 0
     - 0x10
     - first after the controller
   * - ``u_mud1``
     - 1
     - 0x11
     - second
   * - ``u_mud2``
     - 2
     - 0x12
     - third
   * - ``u_mud3``
     - 3
     - 0x13
     - last, returns to the controller

Two node numbers that differ only in bit 0 are enough. ``make two-node-check`` chains two
copies of the RTL with nodes 0x15 and 0x14, configures each with its own registers and reads
them back, and it fails when both are tied to 0x15. The block times
``ring_in_node`` only as a static input (at most 50 ns from the port, no hold check), so it must
never change while the ring runs.

All four blocks take the same ``ring_clk``, since each ``ring_out`` is captured by its neighbour
on that clock. The ring ports have a budget of 20 ns each way in a 50 ns period. The models give
at most 3.8 ns of clock-to-output and 2.7 ns of setup on these ports at the slow corner over
their whole tables, so neighbours can be wired directly.

Pins
----

Signal pins sit on three edges. Positions are pin centres, in um from the block's lower left
corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
     - closest pitch (um)
   * - ``clk``
     - west
     - Metal3
     - y = 244.86
     -
   * - ``smp_*``
     - west
     - Metal3
     - y = 245.70 to 275.10
     - 0.84
   * - ``trk_*``
     - west
     - Metal3
     - y = 305.34 to 370.86
     - 0.84
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - west
     - Metal3
     - y = 371.70 to 402.78
     - 0.84
   * - ``soft_*``
     - east
     - Metal3
     - y = 187.74 to 223.02
     - 0.84
   * - ``ring_clk``
     - north
     - Metal2
     - x = 12.00
     -
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - Metal2
     - x = 514.08 to 635.04
     - 0.96

Each signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the block from the edge.
The pins lie on the block's routing tracks (0.42 um in y on the east and west edges, 0.48 um in x
on the north edge), at two tracks or more apart. The pin regions are set in ``flow/pins.tcl``.
Inside them the flow's pin placement orders the pins by the placed cells, so the order can change
whenever the block is laid out again, and the chip takes each pin's position from the abstract.
The positions above are read from it.

Supply
------

VDD and VSS are vertical TopMetal1 stripes from the south edge to the north edge, 5.0 um wide,
100 um apart for each net and interleaved, so that a VDD stripe lies 50 um from each of its VSS
neighbours. Each net is one pin, with three shapes for each stripe: the whole stripe and a 1.64
um piece at each end.

.. list-table::
   :header-rows: 1

   * - net
     - stripes
     - stripe centres, x (um)
     - width (um)
     - pin shapes
   * - VDD
     - 26
     - 77.4 to 2,577.4, every 100
     - 5.0
     - 78
   * - VSS
     - 26
     - 27.4 to 2,527.4, every 100
     - 5.0
     - 78

The block has no TopMetal2. The chip's TopMetal2 grid runs horizontally over the block and lands
TopVia2 on every stripe of its net, at least within 5 um of both the north and the south edge.
The block's static drop was signed off in two cases: fed along every pin shape (the sign-off
``ir`` check) and fed only by a 5 x 5 um contact at each end of each stripe (``make
ir-end-fed``, 52 feeds on each net). The end-fed case is the one the chip must at least
provide. Every TopMetal2 stripe that crosses the block adds feeds and brings the block's share
down towards the first case.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - source
   * - static drop, fed along every pin shape
     - 0.05% (0.64 mV)
     - 0.05% (0.60 mV)
     - sign-off ``ir``, run 057
   * - static drop, fed at the stripes' ends only
     - 0.22% (2.61 mV)
     - 0.20% (2.40 mV)
     - ``make ir-end-fed``, run 057
   * - left for the chip's grid, of the 3% (36 mV) limit
     - 2.78% (33.4 mV)
     - 2.80% (33.6 mV)
     - 3% less the end-fed drop
   * - current per rail on the workload
     - 44.9 mA
     - 44.9 mA
     - 53.9 mW at 1.2 V, sign-off ``power``, run 057
   * - mean current per stripe
     - 1.73 mA
     - 1.73 mA
     - 44.9 mA over 26 stripes
   * - largest current at one end feed
     - 1.16 mA
     - 1.13 mA
     - TopMetal1 segment currents of ``make ir-end-fed``, run 057

The currents that enter a stripe at its two end feeds in the end-fed run, summed, lie between
1.38 and 2.12 mA on VDD and between 1.50 and 1.91 mA on VSS. The figures are static, at
the typical corner, on the sustained workload. No dynamic drop was analysed. The grid itself was
sized for 100 mW, about twice the measured power (see the floorplan description, power grid).

Clocks
------

``clk`` enters on the west edge at y = 244.86 um and ``ring_clk`` on the north edge at x = 12.00
um. The chip balances its own tree to the block's insertion delay, from the pin to the register
clock pins inside.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion, latest (ns)
     - earliest (ns)
     - skew (ns)
     - parasitics
     - source
   * - ``clk``, slow
     - 1.785
     - 1.544
     - 0.241
     - the flow's extraction
     - ``make clock-report`` on the ECO's database, run 057
   * - ``clk``, fast
     - 0.814
     - 0.715
     - 0.098
     - the flow's extraction
     - the same report
   * - ``clk``, slow
     - 1.987
     - 1.764
     - 0.223
     - sign-off's extraction, slow
     - the same report, second part, which reads the hand-off extraction, run 057
   * - ``clk``, fast
     - 1.013
     - 0.886
     - 0.126
     - sign-off's extraction, fast
     - the same report
   * - ``clk``, slow, typical, fast
     - mean 1.784, 1.223, 0.906
     -
     -
     - sign-off's extraction
     - sign-off ``clocks``, mean over the port registers, run 057
   * - ``ring_clk``, slow, typical, fast
     - mean 0.394, 0.258, 0.181
     -
     -
     - sign-off's extraction
     - sign-off ``clocks``, run 057

The clock report takes 11,001 register and 10 macro clock pins, and its figures include the
delay of the ``sg13g2_buf_8`` assumed at the port. The slow-corner bounds of the specification
(2.7 ns and 0.6 ns) hold with either extraction. Sign-off's extraction puts the latest pins about
0.20 ns later at the slow corner than the flow's, and the earliest about 0.22 ns later, because
it gives the vias more resistance. The clock-tree script moves a tree cell that a macro row
separates from its driver to a nearer tree net on its own side, where there is one (run 040). In
this layout it moved four tree cells, three of them leaf buffers, and four stayed for want of
such a net, which the flow's log lists. The skew under sign-off's extraction stays near the
flow's figure. Sign-off timed the block with its own extraction, so the chip balances to it.

The timing models carry the insertion delay as clock tree paths from the pin, without the port's
driver, written from sign-off's SPEFs:

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min to max (ns)
     - typical, min to max (ns)
     - fast, min to max (ns)
   * - ``clk``
     - 1.663 to 1.875
     - 1.164 to 1.309
     - 0.860 to 0.980
   * - ``ring_clk``
     - 0.367 to 0.377
     - 0.259 to 0.269
     - 0.191 to 0.202

These are the rising-edge values at 0.097 ns of input transition, read from the models.

Drivers, loads and port budgets
-------------------------------

The block was timed with the drivers and loads below (``constraints/func.sdc`` and
``constraints/shift.sdc``, held by ``signoff/mud_top.limits.toml``). A port budget is the part
of the period that the chip may use outside the block, counted from the mean clock arrival at
the block's registers. The minimum is 0 everywhere, so an input must not change before the
clock edge reaches those registers.

.. list-table::
   :header-rows: 1

   * - ports
     - driver assumed
     - load assumed
     - budget, functional
     - budget, shift
   * - ``clk``, ``ring_clk``
     - ``sg13g2_buf_8``
     -
     -
     -
   * - ``smp_*``
     - ``sg13g2_buf_2``
     - 20 fF
     - 3.5 ns of 8.68 ns
     - 16 ns of 40 ns
   * - ``trk_*``
     - ``sg13g2_buf_2``
     - 20 fF
     - 3.9 ns of 8.68 ns
     - 16 ns of 40 ns
   * - ``soft_*``
     - ``sg13g2_buf_2``
     - 20 fF
     - 4.3 ns of 8.68 ns
     - 16 ns of 40 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``sg13g2_buf_2``
     - 20 fF
     - 20 ns of 50 ns
     - 16 ns of 40 ns
   * - ``scan_in``, ``scan_out``
     - ``sg13g2_buf_2``
     - 20 fF
     - 40% of the period (idle)
     - 16 ns of 40 ns
   * - ``rst_n``, ``ring_rst_n``, ``ring_in_node``
     - ``sg13g2_buf_2``
     -
     - at most 50 ns to the first flop, no hold
     - at most 40 ns, no hold
   * - ``scan_en``
     - ``sg13g2_buf_2``
     -
     - held at 0
     - held at 1

Every input but the two clocks enters the block through one buffer beside its pin, so the chip
drives at most 8.6 fF on an input (``smp_i[2]``, slow model). ``clk`` and ``ring_clk`` load
it with 67 and 74 fF, mostly the wire to the root buffer of each tree. The assumed drivers above
meet these loads.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers
inside the block. A port becomes usable on the third rising edge of its clock after its reset
rises. Each reset must be held low for at least one period of its own clock, and ``ring_rst_n``
for at least two ``clk`` periods as well, which one ``ring_clk`` period (50 ns) covers.

At power-up we assert both with both clocks running, then:

1. release ``ring_rst_n``, then ``rst_n`` (the testbench waits three ``clk`` cycles between
   them; the reset check releases them in the opposite order, and both orders work),
2. write ``CONTROL``, ``NOISE_LOADING`` and ``USER_MASK`` of each block and then its ``COMMIT``,
3. start the tracking and sample streams.

After a core reset the block accepts no sample or tracking transfer until the ring has answered
the core's request for a configuration copy, so step 3 simply waits on ``smp_ready`` and
``trk_ready``. ``scan_mode`` must be 0 whenever the block runs, since in test mode the resets
bypass their synchronizers. ``make reset-check`` finds every control output known after 400
cycles of each clock (run 057).

Test
----

The block has nine scan chains, stitched by location after the first global placement. There
is no compression and no test pattern is handed off; ``make scan-check`` only shifts a flush and
a random pattern through each chain of the routed netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,373
   * - 1 to 7
     - ``scan_in[1:7]``, ``scan_out[1:7]``
     - ``clk``
     - 1,374 each
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 151

The lengths come from ``make scan-check`` on the routed DEF (``scripts/scan_chains.py`` traces
the chains), 11,142 flops in all (run 057). One load of the longest chain takes 1,374 cycles,
55.0 us at the 25 MHz of the shift mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - signed off
   * - functional
     - 0
     - 0
     - ``clk`` 115.2 MHz, ``ring_clk`` 20 MHz
     - yes (func)
   * - shift
     - 1
     - 1
     - both 25 MHz
     - yes (shift)
   * - capture
     - 1
     - 0
     - the tester's
     - no mode of its own

``scan_mode`` takes the reset synchronizers out of the reset path, so that a shift does not
clear a domain, and ``rst_n`` and ``ring_rst_n`` must stay high while shifting. ``scan_en``
moves every flop to its scan input and holds every clock gate open. Each chain keeps to one
clock, so the two clocks may run apart in shift.

The SRAMs are in no chain, and their BIST ports are tied off inside the block, so the chip can
test them only through the function. The wrappers in ``rtl/kit/ihp`` tie them as follows:

.. list-table::
   :header-rows: 1

   * - macro pins
     - tied to
     - reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - the datasheet's setting
   * - ``A_BIST_EN`` and every other ``*_BIST_*`` input
     - 0
     - BIST not used
   * - ``A_BM``, ``B_BM``
     - all ones
     - whole words only
   * - ``A_REN`` (512x32), ``B_WEN`` and ``B_DIN`` (512x32)
     - 0
     - port A writes, port B reads

Fill and density
----------------

The block carries filler cells but no metal fill, and it was signed off without fill. The layout
is clean under the kit's main deck (run 058) and its extra rules (run 057), with density left
unchecked. The chip's fill
must meet density over the block on every layer. TopMetal1 needs the most, since its stripes
cover only 10% of the layer against a minimum of 25%. The fill tool has to read the block's GDS,
because the abstract marks the whole outline as occupied.

Fill adds capacitance to the block's nets. It may take up to the block's smallest slack from
run 057, and the chip should confirm this by timing the block with fill in its extraction.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - hold, fast corner
   * - functional
     - +0.484 ns
     - +0.091 ns
   * - shift
     - +20.48 ns
     - +0.091 ns

Abstract
--------

``handoff/mud_top.lef`` is a ``CLASS BLOCK`` macro of 2,613.12 x 1,746.36 um with its origin at
the lower left corner and 247 pins. The signal pins carry their antenna data. Inside the block no
net breaks the antenna rule in sign-off's ``antenna`` check (run 057). A stricter reading, in which
a driver counts as a diode only once the layers built so far join it to the gate, found no such
net on release 1.1's layout (run 053) and was not run on this layout. The abstract was written
with the occupied layers bloated, so an obstruction covers the whole outline on Metal1 to Metal5
and on TopMetal1. Only TopMetal2 is free over the block.

The LEF holds no halo. The block keeps its rows 2.40 um in x and 3.78 um in y inside the outline,
but its signal pins and its TopMetal1 stripes reach the edge. The chip must keep its own shapes
on those layers at least the layer's spacing from the outline, and more beside the pin groups, so
that its router can reach the pins. Inside the block every SRAM has a 20 um halo without rows,
which does not show in the abstract.

Power
-----

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - total
     - 53.9
   * - clock tree
     - 15.7
   * - sequential cells
     - 31.0
   * - combinational cells
     - 6.3
   * - SRAM macros
     - 0.83
   * - leakage
     - 0.02

These are the sign-off ``power`` figures of run 057, at the typical corner (1.20 V, 25 C) on the
sustained workload of 517.8 us (27.9 uJ), with every pin annotated from the workload's activity.
The internal and switching parts are 37.8 mW and 16.1 mW. The timing models carry no power, so
the chip's power analysis takes these figures.

Timing models
-------------

``make handoff`` copies the ECO's routed database and the final constraints without their
``set_driving_cell`` lines, and runs the layout flow's abstract generation once for each corner
that sign-off extracts, slow, typical and fast, each in a session of its own with sign-off's SPEF
of that corner. With several corners loaded the fast model took the slow clock-to-output.

Each model holds, per port, setup and hold checks on the inputs, clock-to-output on the outputs,
the clock tree paths, minimum period and pulse width of both clocks, and the pin capacitances.
``make model-check`` times every port against each clock on each model and on the hand-off
netlist with the SPEF of the same corner, under the same clocks, slews, loads and 5% derates, and
fails when a setup or hold slack differs by more than 20 ps or a port is left untimed. It compares
478 slacks of 242 ports at each corner, and the largest difference is 6 ps at the slow and
typical corners and 3 ps at the fast corner (run 057). The model's check arcs already hold the
block's derates, while its delay arcs take the chip's, as a cell's do. What a model of this kind
leaves out:

- Paths inside the block. Only the ports' arcs remain, and sign-off timed the rest.
- The scan mode. The models come from the functional constraints with ``scan_mode`` held at 0
  and ``scan_en`` free, so ``scan_mode`` has no arc and the 25 MHz shift is not modelled. The
  chip times shift with ``handoff/shift.sdc`` on the netlist and SPEF.
- Exceptions with ``-through`` or ``-to``, which the generator drops (it says so in its log). The
  crossing bounds between ``clk`` and ``ring_clk`` are such exceptions, and they lie inside.
- Crosstalk. The models hold no noise data, and nothing covers coupling between the chip's
  wires and the block's pins or TopMetal2 wires over the block.
- On-chip variation beyond single values. Each arc is one table per corner.
- Power, which is given above.

``make netlist-spef-check`` compares the instance and net names of the hand-off netlist with each
SPEF. Every instance in a SPEF is in the netlist, and every net with two or more pins is in the
SPEF. The nets left out of the SPEFs have one pin only (unread SRAM outputs), and the netlist
instances without a pin in them are tie cells.
