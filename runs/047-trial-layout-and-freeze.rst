Run 047: trial layout of the release 1.1 RTL, and its freeze
============================================================

The RTL of commit 15e0a92 was taken through the whole flow to the timing ECO at 115.2 MHz on a
provisional outline (``make eco CELL_AREA=1593000``, 8 threads), to measure the cell area for
the outline and to find long paths while the RTL was open. Sign-off then timed the ECO's
layout with its own extraction (``signoff run signoff/mud_top.toml --only
slack,electrical,clocks``), and ``make clock-report`` read both extractions.

==============================================  =============================================
figure                                          trial layout
==============================================  =============================================
die (provisional outline)                       2,629.92 x 1,757.70 um
worst setup slack after placement, slow         +0.75 ns (clk minimum period 7.93 ns)
worst setup and hold slack after the tree       +0.553 ns, +0.095 ns
worst setup slack at global route               +0.04 ns
router DRC after the ECO                        0
sign-off setup slack, slow, 5% OCV, 260 ps      +0.567 ns (slack 39 of 39 items)
sign-off hold slack, fast                       +0.077 ns
sign-off electrical, clocks                     19 of 19, 16 of 16
clk insertion / skew, slow, flow's extraction   1.734 / 0.258 ns
clk insertion / skew, slow, sign-off's          2.052 / 0.364 ns
cell area after tree, repair and ECO, no fill   1,564,185 um² (103,612 instances)
==============================================  =============================================

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, is 0.75 ns
inside the period, so no path needed an RTL change, and the RTL of release 1.1 is frozen at
commit 15e0a92. A later RTL change needs a reason from a report, a review or a failing test.

The cell area sets the outline: (838,053 + 1,564,185) / 0.53 = 4,532,525 um² of core at 3:2
(run 048). It is 8.3% above release 1.0.1's 1,443,876 um², so the die grows past the limits'
die-area goal of 4,330,000 um².

Under sign-off's extraction the latest clock pins are the output registers of ``u_sample1``
(skew 0.364 ns, within 0.6 ns); on the flow's extraction they are operand-file entries. The
tree's rule for nets across a macro row (run 040) moved its cells here too, but no before and
after was taken on this layout. Not run on it: DRC, LVS, the power and IR checks, the
hand-off views and the equivalence of the routed netlist. The layout is not the release's.

The project's own checks that need the RTL or the placed netlist also ran on this RTL: ``make
reset-check`` (every control output known, 400 cycles of each clock), ``make crossing-check``
(835 of 835 phases), ``make two-node-check`` and ``make scan-check`` on the trial placement (9
chains, each flushed and a random pattern shifted out after exactly its length, 1,369 flops on
the chains of clk shown in the log). All passed.
