Run 015: the measured outline, and a crossing fault found by sign-off
=====================================================================

Commit 41397aa (build ``r6``): the outline from the measured cell area, 2,544.96 x 1,701.00 um.
The first routes of global routing overflowed on 21,970 tracks, and the router cleared them
within its own passes. Detailed routing ended with no violation.

=============================================  ============  ============
Figure                                         Before ECO    After ECO
=============================================  ============  ============
sign-off setup slack, slow corner              +0.075 ns     met
sign-off hold slack, fast corner               -0.093 ns     met
nets routed again by the ECO                                 517
router violations                              0             0
=============================================  ============  ============

``make clock-report`` on the ECO's database: insertion 1.796 ns and skew 0.535 ns at the slow
corner. Both pass, the skew with 65 ps to spare. The macros' clock pins are the earliest sinks
(1.261 to 1.364 ns).

The whole ``signoff run`` on this layout passed every check that it finished but one::

    FAIL  crossings    6 of 7 items passed
      fail reset/rst_n: ring_rst_n to u_config_crossing.config_enable: stage 1 of 2
      (u_config_crossing.config_enable) must feed one flip-flop of its own clock and nothing else

The core's ring-alive flag came from a reset synchronizer, asserted by ``ring_rst_n``
asynchronously. The flag is data in ``config_crossing``, so its fall reached the data inputs of
74 registers (the shadow, the applied configuration, the copy request) between ``clk`` edges.
The flag now comes from a two-stage data synchronizer on ``clk`` (commit 87ab2a9). A ring reset
that clears the held value under a capture is seen within two cycles, inside the three cycles
that the shadow waits, so the configuration behaviour is unchanged. The bench, coverage and
mutants pass on the new RTL. The interface specification now asks that ``ring_rst_n`` stay low
for at least two ``clk`` periods, which one ``ring_clk`` period covers.

Passed in this run: lock, design, bench, size, coverage, mutants, rtl, structure, equiv,
gatesim, placement, macros, grid, routing, antenna, power, ir, lvs, parasitics, slack,
corners, clocks, electrical, sdc, constrained, exceptions.
