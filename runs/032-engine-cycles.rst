Run 032: the engine of release 1.1 at 2,353 cycles a set
========================================================

Run 031 left the engine at 2,585 cycles a set against the target of 2,432, and eight sky130 runs
over the latency limit. Commits be69783 to 15e0a92 bring the engine to
2,353 cycles and let every sky130 run pass at 13.02 ns. Every soft output stays bit-exact.

Where the cycles went
---------------------

We traced one factorization and one solve of the throughput run cycle by cycle (lane states,
result path, write port, read port) and took the largest idle stretches in turn. Most of them
were barriers where the state machine waited for the engine to drain, or loads that waited for
a lane to be idle although the lane no longer needed the words they replace:

- S waited for Y to drain (23 cycles). It now starts behind the last row of Y, whose entry 15 the
  S jobs wait for by its valid bit.
- Each Y wave loaded its 32 column words before its first row, and the second wave waited for the
  first to drain. The columns now run as a stream of their own in the read slots that the
  broadcast rows leave free, and row r starts once the stream is two rows past it. In the second
  wave a word goes to a group of lanes once each lane's last row of the first wave has issued that
  entry's term. Results of Y now reach the lanes by their word ports, because a result and a
  column word on a lane's one entry port in the same cycle would lose the column word. Y went
  from 504 to 429 cycles.
- The loads of y[p-1] and xhat[p-3] held the state machine for 32 cycles each. They now run on
  the vector port as a stream beside the dense step that reads them (solve 1,235 to 1,174).
- A lane's Y row for the second pass of S was loaded only once the lane was idle, behind a
  clear. It is now loaded word by word behind the last job of the first pass (S 443 to 428).
- A single job spent a cycle capturing a bias that is already held. It now takes it as the job
  is accepted (S 456 to 443, 23 logic cells a lane).
- A dense step took a lane only once idle. It now takes it once its last job only emits (solve
  1,174 to 1,159).
- In the Cholesky, the copy of row j + 1 now starts while job B of column j waits for its lane,
  and both panels start once lane 0 has its row rather than once every lane has (358 to 341).
- A backward solve in place waited until the forward solve had written every entry. Its first
  row, which reads no term, now starts as soon as the forward solve has dispatched its last row
  (T3 and T13 3 cycles shorter each).

Run 031 also named the rule that a triangular solve after a dense step starts only once the step
that wrote the operand file last has written every entry. It stays, since T5 and T12, which start
under it, take 91 and 102 cycles against the model's 107 and 103.

Window rule and sky130
----------------------

At 2,488 cycles a set (be69783), six sky130 runs still failed, 10,253 cycles against 10,240,
because under the release's rule a solve could still find the engine in the factorization of a
later set::

    BENCH FAIL workload: solve of set s + 2 waited in 7 of 10 sets from 2 on, by up to 1258 cycles (set 9) over the least gap of 1260; the margin is 92

The window sequencer now starts the factorization of q only after the solve of q - 1, as the
specification's window rules give it (f736947). The chain from one solve to the next is then the
solve and one factorization, 1,153 + 1,198 = 2,351 cycles against the period of 2,560, and every
run passes. The split bias and its precompute are not built: they would move about 100 cycles
out of the solve but add a pass to the chain, and the limits hold without them. The signoff
pending list loses its eight bench rows and the two goal rows.

Pivot slots
-----------

No reservation is built. Four assertions in ``solve_engine`` hold run 031's argument instead: a
result of job A or job B is taken in the cycle its lane offers it, a pivot is written into its
lane in the cycle it leaves the pivot unit and first on the operand file's write port where its
half is open, and no result for a lane's vector is lost. They pass in all runs at both clocks. A
copy whose result path takes the highest lane first (tests/faults/highest_lane_first.patch)
fails them at the first pivot pair of the first set, and the simulation stops with::

    pivot-pair result of lane 1 not taken in the cycle it was offered

Figures
-------

``make schedule`` at 8.68 ns, ``signoff run ... --only lock,design,bench,faults`` and the sky130
``--only bench``, and ``make synth`` (logic cells without buffers and ties, estimate of slack at
8.68 ns):

====================================  ==============  ==============  =======
figure                                main (b6bad01)  this run        model
====================================  ==============  ==============  =======
Y[p]                                  504             429             420
S                                     479             428             439
Cholesky                              365             341             287
factorization                         1,348           1,198           1,146
solve                                 1,235           1,153           1,054
engine a set, never-idle source       2,585           2,353           2,295
IHP bench, items passed               16 of 16        16 of 16
IHP workload latency                  12,886          12,804
IHP solve_wait latency, waits         13,404, 0       13,322, 0
IHP queue latency, waits (cycles)     13,429, 2       13,325, 2
                                      (1,636)         (2,753)
sky130 runs failing                   8 of 12         0 of 12
sky130 workload latency               10,395          8,999           8,899
sky130 solve_wait latency, waits      10,604, 3       9,492, 5        9,183
                                      (817)           (287)
sky130 queue latency, waits           10,495, 7       9,495, 2
                                      (2,546)         (2,769)
longest pivot loop                    13              13              13
faults item                           2 of 2          3 of 3
logic cells (mud_top)                 80,875          81,391          80,960
synthesis estimate at 8.68 ns         +0.17           +0.24
====================================  ==============  ==============  =======

The cells of each step, in commit order: 81,040, 80,956, 81,380, 81,001, 81,382, 80,741,
81,440, 81,471 and 81,391. Synthesis moves the count by several hundred cells between netlists whose
RTL differs by a few gates (it is the same for the same RTL), so only the lane's own 23 cells
for the held bias were measured on their own (``mac_lane`` alone, 5,008 to 5,031). The block
stands 265 cells under the limit of 81,656. The worst path of the estimate runs on the result path
from a lane's accumulator select to ``stage_one_value``, and the runs before put it there, in a
lane's accumulate or in the pivot unit, between +0.07 and +0.25 ns.

Not kept: a second count for the loads of the second jobs of a dense step (no cycle), a
prefetch of the next Y row during the jobs of the row before (no cycle, since lane 7's result
waits behind the lower lanes' and holds the half), the load of xhat behind D9 entry by entry
with a generation of its own (2 cycles, not worth eight more compares), and lanes taking their
next job in the cycle the last one hands off (11 cycles, but the block went to 81,865 logic cells,
over the limit).

Coverage and mutants
--------------------

On the IHP bench at 529b0ed (2,359 cycles, before the last change) coverage passes with 98.6% of
lines and 97.4% of branches (run 031: 98.4 and 96.9), and mutants pass 2 of 2 items. Of the survivors, two are new and only slow the engine
down: the queue test of the early copy open stuck at 0, and ``y_in_lanes`` inverted in the start
of S, which makes S wait for the drain again in the steady state. A third, the lane's choice of
accumulator for a new single job inverted in lane 4 alone, survives although the same mutation
in every lane fails the throughput run on its first soft output; we have not found why. The
generation compare of run 031 (bit 21 stuck at 1) still survives.

The sky130 synthesis of 529b0ed meets 13.02 ns by its estimate with 0.04 ns to spare (59,672
logic cells),
where run 037 had it miss by 0.10 ns. Its latest path is in the estimator.

Not checked
-----------

The netlist simulations, equivalence, layout and sign-off timing were not run on this RTL, nor
sky130 coverage, mutants or gatesim, so the sky130 pending rows for those and the gate-compare
row stand, reworded. ``make units`` was not run; the cells are from ``make synth``. The queue part of ``solve_wait`` at 13.02 ns waits by up
to 2,775 cycles in 4 of 10 sets with its latency within the limit, and the solve_wait run itself
shows 5 waits of up to 293 cycles where the model with the split bias gives 19; both come from
the chain being 56 cycles longer than the model's.
