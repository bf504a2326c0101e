Runs 016 to 018: the lanes' result paths and timing-driven placement
====================================================================

The RTL fix of run 015 (commit 87ab2a9) changed two flops, and the same flow then missed setup
by far (run 016). Before its ECO, ``signoff run --only slack`` gave::

    setup_slack_func_slow_1p08V_125C_ns = -0.343846, hold +0.025 ns

The ECO sized 64 cells and stopped at -0.234 ns (``RSZ-0062``). The flow's own repair behind
the tree had already stopped at -0.688 ns. Every failing path ends in the engine's stage one
(``stage_one_value``) and starts in a lane: the lane's result valid, the arbitration between
lanes, the lane select, a shift, a 48-bit subtraction, the rounding add, a second shift and
the saturation, about 8 ns of logic in one cycle. In that run the launching registers sat behind
the lane's clock gate and were clocked 0.375 ns after the capturing ones.

Two layout changes were tried, each on a cause read from the paths, and one RTL change.

==========================================  ==============  ==========================
Layout                                      After the tree  Sign-off, before the ECO
==========================================  ==============  ==========================
as before (run 016)                         -0.688 ns       -0.344 ns
skew bound 0.12 ns, not 0.35 (run 017)      -0.614 ns       -0.129 ns
and timing-driven placement (run 018)       +0.424 ns       +0.283 ns
==========================================  ==============  ==========================

The ECO of run 017 left +0.04 ns by the flow's own final report, and sign-off was not run on
it.

A register after the lane select (a stage zero ahead of the arithmetic) was also tried in the
RTL and not kept. The bench passed with it (3,647 cycles a set, latency 14,496 cycles), but the
pivot loop passes the result path twice, and a probe that printed the spacing of pivots showed
15 cycles against the limit of 14 (13 before). The RTL assertion of the pivot loop did not fire,
because it counts from the pivot entry's stage one and so misses a register added ahead of it.
That weakness of the assertion stands as a listed miss.

Timing-driven placement was left off before because it removes every buffer first, the
``scan_en`` tree among them. The tree's buffers are now marked do-not-touch for that one step
and released after it. With the tighter skew bound the insertion delay rose a little, and
``make clock-report`` on the ECO's database of run 018 gave 1.994 ns and a skew of 0.215 ns at
the slow corner. The ECO of run 018 put in 188 hold buffers, routed 530 nets again and ended
with no router violation.

The layout of run 018 (commit 5877765, the same inputs as 151898a) is the one taken to the
whole sign-off in run 019.
