Run 051: why the new outline reads 0.35 ns less setup margin than the trial
============================================================================

Sign-off read +0.567 ns of setup at the slow corner on the trial layout (run 047) and +0.217 ns
on the layout of the new outline (run 048), whose core is 1.3% smaller. The two layouts were
timed again here with OpenSTA (``scripts/clock_gate_slack.tcl``), each from the netlist and slow-corner SPEF that sign-off had
written for it, under the functional SDC that sign-off wrote for the trial's slow corner (both layouts have the
same registers, so it names the same pins). The trial's SPEF is that of
the run-047 sign-off, and the new outline's that of the sign-off run that ``make eco`` makes before
its ECO (the ECO found no setup path within its margin, so the slack is unchanged by it). The
worst paths of clk agree with sign-off's to the picosecond: +0.567 ns into
``u_solve_engine.factor_write_data[69]`` on the trial, and +0.217 ns into the enable of lane 7's
clock gate on the new outline. The port paths were not compared, because this stand-alone read of
the SDC did not reproduce sign-off's port budgets.

Cause
-----

Every lost picosecond is on the enables of the eight lanes' clock gates. Slack in ns at the
``GATE`` pin of each lane's ``sg13g2_slgcp_1``:

======  =======  ============
lane    trial    new outline
======  =======  ============
0       1.093    0.753
1       1.141    0.503
2       1.018    0.220
3       1.672    1.796
4       1.468    0.615
5       0.943    0.657
6       1.785    0.637
7       1.747    0.217
======  =======  ============

A lane's gate drives the clock of the whole lane, so it sits high in the tree: its clock pin sees
the edge at 0.9 ns at the slow corner, while the engine's registers that launch its enable see it
at 1.9 to 2.0 ns. The enable thus has a period less about 1 ns, and less the gate's setup of 0.34 to 0.52 ns,
which grows with the enable's transition. On the new outline the enables' cones carry
drivers of size 1 on nets of 0.07 to 0.16 pF, with transitions of 1.0 to 1.4 ns. Lane 7's path
goes through a ``nor2_1`` (1.20 ns transition, 0.97 ns), a ``rebuffer`` ``buf_1`` on 0.16 pF
(1.00 ns, 0.83 ns) and a ``nand4_1`` (1.38 ns, 1.57 ns). On the trial the same ``or4_1`` at the
gate was reached through ``inv_2`` stages with transitions under 0.45 ns, and the path met by
1.75 ns. Repair stops once a path meets its margin of 0.05 ns, so these weak stages stayed. The
outline itself is not the cause: the same RTL and flow on a slightly larger core happened to size
these cones better.

What was not done
-----------------

The layout was left as it is, since setup and hold both meet at sign-off and the RTL and
settings of release 1.1 are what the clean sign-off run builds. A setup margin for the repair of
the clock-gate enables, or a tighter transition limit on the engine's control nets, would
recover the margin. Neither was tried.
