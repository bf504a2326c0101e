Run 044: trial layout of the release 1.1 RTL, first cut
=======================================================

The RTL of commit 5fcc456 (the engine of run 031 with the despreader's passes of two users) was
synthesized and placed at 115.2 MHz on release 1.0.1's outline, with scan flops, clock gates,
5% OCV and the 260 ps setup uncertainty at the slow corner, to find long paths while the RTL is
open. It was then placed again on a provisional outline and taken through the tree and global
route. Detailed routing was not started, since the RTL was still changing.

Synthesis gives 80,875 logic cells (86,988 cells, 11,086 flops), against 78,783 for the engine
with the release's despreader and the specification's limit of 81,656. Its own estimate of the
worst path is +0.165 ns, from a lane's state to stage one of the result path.

=====================================================  ===================  ====================
figure                                                 release outline      provisional outline
=====================================================  ===================  ====================
die (um)                                               2,544.96 x 1,701.00  2,624.16 x 1,753.92
placed utilization (check-floorplan)                   54.21%, fails        not run
worst setup slack after placement, slow                +0.32 ns             
clk minimum period after placement                     8.36 ns
worst setup slack after the tree, slow                                      +0.605 ns
worst hold slack after the tree                                             +0.089 ns
clk insertion / skew, slow, placement estimate                              2.081 / 0.149 ns
worst setup slack at global route, slow                                     +0.08 ns
global route overflow                                                       0 edges short, 175
                                                                            over the adjusted
                                                                            capacity
=====================================================  ===================  ====================

Placed timing is within the period with 0.32 ns to spare, so no long path needed an RTL change
at this cut. The check of the placed utilization fails on release 1.0.1's outline, as it
should: the cells grew by about 10% (placed cell area 1,493,859 um² against 1,357,980), and
54.21% lies outside the band of 50.59% to 51.61%. The provisional outline takes that placed
area times the growth of 1.060 that run 042 measured from placement to the routed block
(CELL_AREA = 1,583,490 um² on make's command line), which gives a die of 4,602,566 um², 6.3%
over the limits' die-area goal of 4,330,000 um². The outline is set at the freeze from the area
after the tree, repair and ECO of the frozen RTL.

Global route left no edge short of tracks, but 175 edges over the capacity that the layer
adjustments reserve, where release 1.0.1 left none. Not checked: the congestion map, detailed
routing, sign-off timing and every sign-off check.
