Run 041: the timing models checked on every port
================================================

``make model-check`` sampled 18 ports at each corner, 108 slacks in all. It now times the worst
setup and hold path of every port against each clock, on each corner's model and on the hand-off
netlist with that corner's SPEF. That is 242 ports, all but ``clk``, ``ring_clk`` and
``scan_mode`` (held low, as the models were written). The clocks are asynchronous, so a port
gets paths only to the registers of its own clock, and a port and clock without a path on either
side is left out. The check fails on a slack more than 20 ps apart, on a path that only one side
has, and on a port that neither side times.

The views were written by ``make handoff`` from sign-off's SPEFs of the layout of run 040, one
corner a session. The three corners take 19 s.

Missing hold arcs
-----------------

The first run failed at every corner on ten slacks, the same ones each time::

    ring_in_node[0]     ring_clk  hold         nan    0.667    +nan  path on one side only
    ring_rst_n          clk       hold         nan   -1.255    +nan  path on one side only
    rst_n               clk       hold         nan   -1.552    +nan  path on one side only
    MODEL ARCS FAIL slow: 242 ports, 478 slacks, largest difference 6 ps (scan_out[5] clk setup), 10 beyond 20 ps or unmatched

The models have no hold (removal) arc from ``rst_n``, ``ring_rst_n`` or ``ring_in_node``, because
the SDC that they are written from declares those checks false. The check now declares the same,
so that it compares what the chip will time.

Results
-------

=======  =====  ======  ==================  ====================================
corner   ports  slacks  largest difference  where
=======  =====  ======  ==================  ====================================
slow     242    478     6 ps                ``scan_out[5]``, clk, setup
typical  242    478     5 ps                ``ring_in_data[16]``, ring_clk, setup
fast     242    478     5 ps                ``ring_in_data[16]``, ring_clk, setup
=======  =====  ======  ==================  ====================================

::

    MODEL ARCS PASS slow: 242 ports, 478 slacks, largest difference 6 ps (scan_out[5] clk setup), 0 beyond 20 ps or unmatched
    MODEL ARCS PASS fast: 242 ports, 478 slacks, largest difference 5 ps (ring_in_data[16] ring_clk setup), 0 beyond 20 ps or unmatched
    MODEL ARCS PASS typ: 242 ports, 478 slacks, largest difference 5 ps (ring_in_data[16] ring_clk setup), 0 beyond 20 ps or unmatched

Release 1.0.1's own views pass as well. Its committed models, against a netlist written by
``scripts/handoff_netlist.tcl`` from the rebuilt release database (run 040) and the SPEFs of a
sign-off run on it, give 5, 4 and 5 ps at most at the slow, fast and typical corners, with the
same 242 ports and 478 slacks a corner.

Bad input
---------

``make model-check MODEL_DIR=handoff`` takes release 1.0.1's committed models, which belong to
another layout, against the netlist and SPEFs of run 040. It fails at every corner::

    MODEL ARCS FAIL slow: 242 ports, 478 slacks, largest difference 784 ps (trk_delay[3] clk setup), 255 beyond 20 ps or unmatched
    MODEL ARCS FAIL fast: 242 ports, 478 slacks, largest difference 254 ps (trk_delay[3] clk setup), 146 beyond 20 ps or unmatched
    MODEL ARCS FAIL typ: 242 ports, 478 slacks, largest difference 431 ps (trk_delay[3] clk setup), 185 beyond 20 ps or unmatched

Not checked
-----------

Each port and clock gives one worst path a check, not every arc of the model to every register.
The check times both sides under its own clocks, delays, slews and loads, not under the hand-off
SDCs, and the asynchronous inputs' setup is timed against a clock edge, not against the SDC's
50 ns bound. The views of run 040 are not committed.
