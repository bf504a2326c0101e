Run 031: the engine of release 1.1 in RTL, first cut
=====================================================

Commits 7860099 to 9ad9129 rewrite the solve engine along the specification's section "Engine of
release 1.1". Most of the means are in: S as its lower
triangle with columns 8 to 15 first, Y gathered into the factor memory, Cholesky broadcasts
of L[j][0] to L[j][j-1] with r[j] written by the pivot unit, two jobs a lane with the bias at
job start, the pivot pair as jobs A and B with A's read held until its products are in and
B is within three squares, per-part emit with the part-I hold register, a request stream of
its own to ``u_vector``, a generation bit on each operand-file entry compared ahead of the
select, and overlapped solve steps. The sequencer is the release's state machine with streams
for S, the dense steps, the panel write-back and the loads of the lanes ahead of each panel,
not the full sequencer of streams of the model. The split bias with its precompute pass, the
changed window rules and the pivot-slot reservations are not built.

Every soft output stays bit-exact. On the IHP build the sign-off bench passes 16 of 16
items, with coverage, mutants and both faults of the pivot-loop assertion; the lock passes.

=========================================  ===========  ==========  =======
figure                                     release      run 031     model
=========================================  ===========  ==========  =======
Y[p]                                       641          504         420
S                                          603          479         439
Cholesky                                   699          365         287
factorization                              1,943        1,348       1,146
solve                                      1,587        1,235       1,054
engine a set, never-idle source            3,532        2,586       2,295
latency, workload, 8.68 ns                 13,238       12,886      12,705
latency, worst run, 8.68 ns                14,246       13,894
longest pivot loop                         14           13          13
line and branch coverage                   98.7, 96.4   98.4, 96.9
mutants caught, all and control            86.7, 85     90, 90
logic cells (mud_top)                      74,233       78,783      80,960
synthesis estimate of slack at 8.68 ns     +0.14        +0.06
=========================================  ===========  ==========  =======

The engine misses the target of 2,432 cycles a set by 154 cycles. The solve steps after the
forward solve add 84 to 119 cycles each (``make schedule``), against 74 to 117 in the model:
a triangular solve after a dense step starts only once the step that wrote the operand file
last has written every entry, and a dense step's lanes join it one by one as the triangular
solve before frees them. The factorization loses most of its distance to the model in the
Cholesky's second panel, whose copier copies a row one entry a cycle once the half is free
(pivots 14 to 21 cycles apart, model 13 to 19), and at the two ends of Y.

On sky130 at 13.02 ns the eight runs that failed at 18,478 cycles now miss 10,240 by 66 to
153 cycles (solve_wait 10,913) and stay on the pending list. The engine needs 2,586 cycles a
set against 2,560, and under the release's window rule a solve can find the engine in the
factorization of a later set. How many runs fail depends on that phase: at 2,612 cycles a
set six of them passed, at 2,503 (an operand queue of 16 entries, 79,794 cells) six failed.
The specification's window rule removes that wait but needs a chain of solve and
factorization well under 2,560, which this engine does not yet have.

The logic cells grow by 4,550, against the section's 5,117 for the engine part; the
despreader's 1,610 would leave 1,263 cells (1.5%). The worst paths of the synthesis estimate
are all on the result path (from a lane's state to stage one), now 0.08 ns tighter than the
release's, and the generation compare is not among them. Not run: layout, layout timing,
equivalence, the netlist simulations, the sky130 synthesis, and the cases of the model's
pattern search beyond the testbench's twelve runs. The completeness check that lets a
triangular solve start early survives one mutant (bit 21 stuck at 1), so the benches do not
show the hazard it closes.
