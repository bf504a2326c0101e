Run 013: wire values by corner
==============================

Run 012 missed setup at sign-off by 0.55 ns because repair saw 12% less wire capacitance than
sign-off extracts at the slow corner. ``flow/rc_corners.tcl`` now sets the platform's layer and
wire values once for each corner, with the capacitance times 1.12 at the slow corner and times
0.88 at the fast one, and the flow reads it for every estimate (``LAYER_PARASITICS_FILE``, and
again after detailed placement, which reads the platform's file itself). The same placed block
read +0.518 ns before and +0.335 ns after the change, so repair now works on the heavier nets.

Build ``r3`` (commit 7e5d4dd with this change in the working tree) gave, in
``signoff run --only slack``::

    fail setup/func/slow_1p08V_125C: -0.1493 ns (at least 0),
      u_solve_engine.g_lane[5].u_lane.part$_DFFE_PP0P_/Q to u_solve_engine.g_lane[5].u_lane.bias[1][10]$_DFFE_PP0P_/D;
      8 of 20946 endpoints miss, by 0.432 ns in all
    fail hold/func/fast_1p32V_m40C: -0.050693 ns (at least 0),
      u_despreader.code[22]$_DFFE_PP_/Q to u_code.read_data[8]$_DFF_P_/SCD; 6 of 20938 endpoints miss

=========================  =========  =========
Sign-off figure            Run 012    Run 013
=========================  =========  =========
worst setup slack          -0.553 ns  -0.149 ns
setup endpoints missed     25         8
worst hold slack           +0.005 ns  -0.051 ns
=========================  =========  =========

The setup misses are inside one lane, where two-input gates of the smallest size drive 145 to
230 fF. Repair behind the tree had stopped at -0.109 ns. The hold misses are shift paths into
scan inputs at the fast corner. Both are small and few, so they are left to a timing ECO on
the routed block, with sign-off's own extraction (run 014).
