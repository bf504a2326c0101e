Porting note: sky130 to IHP SG13G2
==================================

The RTL is one tree for both kits. Only the memory wrappers and the clock-gate wrapper differ,
in ``rtl/kit/sky130`` and ``rtl/kit/ihp``, and every wrapper has the same read latency of two
cycles at its boundary. This note maps each sky130 macro and clock cell of the block to its IHP
counterpart and gives what changed at the pins. It holds for release 1.1: the wrappers in
``rtl/kit`` and the memory instances are those of release 1.0.1, and only the engine and the
despreader around them changed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper and instances
     - sky130
     - IHP SG13G2
     - what changed
   * - ``mem_2p_512x32``: ``u_sample0``, ``u_sample1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0 writes, port 1 reads)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (port A writes, port B reads)
     - active-high enables in place of active-low selects; bit mask tied to full words
   * - ``mem_1p_256x64``: ``u_code``, ``u_corr0``, ``u_corr1``, ``u_factor0``, ``u_factor1``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side, read port unused
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - one macro in place of two
   * - ``mem_1p_256x48``: ``u_vector``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, 16 bits of the upper one unused
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - one macro in place of two

Counted in the netlists of release 1.1, the sky130 reference holds 2 ``sky130_sram_2kbyte``
and 12 ``sky130_sram_1kbyte`` macros, and the IHP block 2 ``RM_IHPSG13_2P_512x32``, 5
``RM_IHPSG13_1P_256x64`` and 1 ``RM_IHPSG13_1P_256x48`` macros.

The sky130 macros drive their read data after the falling edge, and the wrapper registers it
at the next rising edge. The IHP macros give their data about 6.6 ns after the rising edge at
the slow corner, and the wrapper registers it at the macro pins at the next rising edge. Both
wrappers thus give the word two cycles after the address is registered. On IHP, ``A_DLY`` and
``B_DLY`` are tied high as the datasheet asks, and the BIST ports are tied inactive. The
``RM_IHPSG13`` macros have no typical-only views: sign-off times them with their slow and fast
Liberty.

Clock cells
-----------

.. list-table::
   :header-rows: 1

   * - function
     - sky130
     - IHP SG13G2
   * - clock gate with test enable (``clock_gate``), 42 in each netlist of release 1.1
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - driver assumed at ``clk`` and ``ring_clk``
     - ``sky130_fd_sc_hd__buf_8``
     - ``sg13g2_buf_8``
   * - driver assumed at every other input
     - ``sky130_fd_sc_hd__buf_2``
     - ``sg13g2_buf_2``
   * - clock tree
     - none (the reference is synthesized only)
     - ``sg13g2_buf_16`` at the root, ``sg13g2_inv_16`` above the leaves, and the leaf
       buffers and inverters that the tree builder sizes by load; the counts of release 1.1
       are below

The tree cells of release 1.1's routed block, counted in the ECO's DEF of its release run (run
054), by the names that the tree builder gives them:

.. list-table::
   :header-rows: 1

   * - level
     - cells
   * - above the leaves (``clkbuf_*``)
     - 45 ``sg13g2_buf_16``: the roots of the trees of ``clk``, ``ring_clk`` and the 42 gated
       clocks, and one in the trunk of ``clk``; 483 ``sg13g2_inv_16``
   * - leaves (``clkbuf_leaf_*``)
     - 691 ``sg13g2_inv_4``, 458 ``sg13g2_buf_4``, 288 ``sg13g2_inv_8``, 130 ``sg13g2_buf_8``,
       21 ``sg13g2_inv_16``, 12 ``sg13g2_buf_16``, 6 ``sg13g2_buf_1``, 5 ``sg13g2_buf_2``,
       2 ``sg13g2_inv_1``, 1 ``sg13g2_inv_2``

Synchronizers and reset synchronizers are plain flip-flops in the RTL on both kits. On IHP every
flop becomes its scan twin (``sg13g2_sdfrbpq_1`` or ``_2``) after the floorplan. The sky130
reference has no scan.

Timing
------

The IHP block runs ``clk`` at 115.2 MHz (8.68 ns, 60 cycles a chip) and the sky130 reference at
76.8 MHz (13.02 ns, 40 cycles a chip). The cycle counts a set are the same on both, since the
RTL is the same. The soft outputs of the two netlists on the sustained workload are compared
bit for bit by ``make gate-compare``.

Because the cycle counts are the same, the engine must fit the reference's set period. A
symbol set lasts 64 chips, which is 2,560 cycles at 76.8 MHz. The engine of release 1.0.1 needs
3,532 cycles a set, so a sky130 build of that RTL sustains only 2,560 / 3,532 = 72% of the
carrier's symbol rate (run 023). The engine of release 1.1 needs 2,353, and the reference keeps
up.

The testbench takes its line rate from the clock period, so the reference is driven at its own
rate of 20 cycles a sample and held to four symbol periods, 10,240 cycles. Its sign-off limits
hold the goals of 2,560 cycles a set and 10,240 cycles of latency, and its configuration adds
the engine target of 2,432 cycles a set:

.. list-table::
   :header-rows: 1

   * - figure, sky130 at 76.8 MHz
     - goal
     - release 1.0.1 (run 023)
     - release 1.1 RTL (run 046)
   * - cycles a set, source never idle
     - 2,560 (2,432 for the engine)
     - 3,532
     - 2,353
   * - latency, workload run
     - 10,240
     - 18,478
     - 8,999
   * - testbench runs that pass
     - 12
     - 4
     - 12

On the release 1.1 RTL ``make gate-compare`` runs the workload on each synthesized netlist at its
own rate, both runs pass, and all 192 soft outputs are equal.
