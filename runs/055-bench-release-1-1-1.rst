Run 055: testbench of release 1.1.1
====================================

Release 1.1's testbench left three survivors of sign-off's mutants check open and listed six
gaps under "Not covered". This run extends the bench and its cases on the unchanged RTL of
release 1.1. Nothing in rtl/, constraints/ or flow/ changed. Every bench run below was made on the
RTL (the simulator's Verilator flow, ``+verilator+seed+1``) and on sign-off's mutated build of the
release draw (``mutants/mutated.v`` of run 054, rebuilt with the new bench), whose runs take
``+signoff_mutant=N``.

Engine cycles
-------------

Survivors 93 (``y_in_lanes`` inverted at the start of S) and 98 (``queue_empty`` stuck at 0)
change only the engine's speed. ``make schedule`` shows that with a source that is never idle
every set from set 2 on takes 1,198 cycles of factorization, 1,153 of solve and one cycle to take
each pass, 2,353 cycles, and the specification (Engine of release 1.1, As built) now gives that
figure with the tolerance of the check. The throughput run takes the cycle in which the first
transfer of each set is first offered, which the decoder's random ready does not move, and fails
when the span from set 1 to the last set but one differs from 9 x 2,353 = 21,177 cycles by 9 or
more. A first version took the last set as well, but its offer follows its solve one cycle
sooner than the others, and a probe mutant that costs exactly one cycle a set (seed 2, mutant 22)
then passed with 23,539 against 23,530. The last set is now left out.

========================  ==================  ===============================  ==========
build                     ``cycles_per_set``  offers, set 1 to set 10          throughput
========================  ==================  ===============================  ==========
RTL, 8.68 and 13.02 ns    2,353               21,177, every spacing 2,353      pass
mutant 93                 2,378               21,402                           fail
mutant 98                 2,357               21,213                           fail
========================  ==================  ===============================  ==========

::

    93: BENCH FAIL throughput: engine takes 21402 cycles over 9 sets against 21177, outside one cycle a set (clk cycle 32259)
    98: BENCH FAIL throughput: engine takes 21213 cycles over 9 sets against 21177, outside one cycle a set (clk cycle 31982)

The RTL gave the same spacings for ``+verilator+seed+1`` to ``+3`` (the decoder's ready pattern
differs between them), and the sky130 configuration's bench prints the same figure at 13.02 ns.

Operand-file gates and mutant 9
-------------------------------

Sign-off's mutant 9 sets bit 21 of the operand file's completeness AND to 1, so ``complete``
ignores entry 21 (part Q of row 5). The engine reads ``complete`` in two gates of a solve. A
triangular solve after a dense step (steps 2, 5, 8 and 12) starts in ``S_STEP`` only with
``step_ready = complete``, and during a backward solve in place (steps 3 and 13) rows other than
15 start only once ``prior_complete`` has latched ``complete``. The mutant changes the design
only in a cycle of one of these windows in which entry 21 is the one entry not usable.

No port sequence gives such a cycle. A dense step ends only after every lane's first job has read
all 32 entries, so its gate is open when it is checked. Before an in-place gate the forward solve
writes entry 31 last, and only after its row 15 has read entry 21 as a term. Loads write rows 0
to 15 in order, part I before part Q. The ports cannot reorder this, because the engine is
requester 0 at the vector arbiter and at both correlation arbiters and alone uses the factor
memories, so the ports move only the start of a solve. Release 1.1's list of survivors said that
a long stall of vector-memory requests could hold the step back. That was wrong, and a case
driven through the ports that holds back the write of entry 21 cannot be built.

``make operand-gates`` binds a probe into the engine and runs the twelve bench runs at 8.68 and
13.02 ns with seed 1. It fails where entry 21 alone holds a gate shut, or where an operand read
takes an entry of another generation. Both periods give the same figures (40.5 s):

====  ========  =====  ============  ================  ========================  ============
step  gate      gates  longest wait  least lead of 21  fewest written after 21   written last
====  ========  =====  ============  ================  ========================  ============
2     dense     171    0             52                20                        31
3     in place  150    41            71                20                        31
5     dense     150    0             80                10                        16
8     dense     150    0             171               10                        16
12    dense     150    0             52                20                        31
13    in place  150    41            71                20                        31
====  ========  =====  ============  ================  ========================  ============

Only entry 31 ever held a gate shut alone, in each in-place gate and for one cycle. None of the
1,671,586 reads at 8.68 ns and 1,661,806 at 13.02 ns took an entry of another generation. With
``OPERAND_GATES_BAD=1`` the target looks at entry 31, on a copy of ``operand_file.sv`` whose read
ports ignore the generation, and fails on both counts::

    build/checks/operand_gates_bad/workload_8.68.log: 1 gate would pass with entry 31 unusable, up to 1 cycle early
    build/checks/operand_gates_bad/workload_8.68.log: 110 reads of another generation
    OPERAND GATES FAIL

Scratch copies of the RTL, with an earlier version of the probe on all runs at both periods and
seeds 1 to 3, gave:

==========================================  ===============================================
copy                                        result
==========================================  ===============================================
mutant, entry 21's writes held 40 cycles    0 of 1,840 gates with entry 21 unusable
mutant, held 300 cycles                     0 of 1,820, logs equal to the copy without the
                                            mutant
mutant, held 2,000 cycles                   0 of 1,776
entry 21 read at either generation          logs equal to the RTL's, no older entry 21 read
entry 21 at either generation, held 2       22 of 24 runs fail bit exact (the ring runs
or 40 cycles                                carry no traffic)
==========================================  ===============================================

Writes were held only while solving. The held copies failed on latency and sample holds, never on
a soft output, and when a held entry 21 could be read at either generation the bench saw it::

    BENCH FAIL workload: worst latency 25223 cycles, over the limit of 15360 (four symbol periods) (clk cycle 71524)
    BENCH FAIL workload: soft output of set 0 user 0: got user 0 i 709 q 602 erasure 0 slip 0, expected user 0 i 709 q 630 erasure 0 slip 0 (clk cycle 16791)

Sign-off's mutated build with ``+signoff_mutant=9`` passes all 24 runs, with logs equal to those
of the build without a mutant but for their wall times. The mutant stays a survivor of the
check, listed in tb/README.rst (section Mutants) as one that no port sequence can show.

Saturation
----------

``FACTOR_SAT`` is never set by any input. The correlations are those of waveforms of energy 1.0
and the noise loading only adds to the diagonal, so in exact arithmetic every entry of Y and of L
below the diagonal lies within 1.0, and S and the pivots within the diagonal of R0; saturation
needs 2.0. This is an argument from the arithmetic, given in the specification (section Error
flags), and not a proof of the rounded steps. Over the committed cases the largest entries are
16,262 (L) and 9,094 (Y), and a search outside the repository over about 4,800 nearly dependent
configurations at zero and low loading found at most 16,384 (exactly 1.0) for L and 10,514 for
Y. The bench therefore sees the flag only at 0. A fault that raises it wrongly fails every run's
flag compare, and one that loses it cannot be seen at the ports.

The new case ``scale_clip`` clips one value after its scale by the reciprocal pivot (x of user 1
in the backward solve of set 3, 33,288 to 32,767), and the clipped value reaches 38 outputs of
sets 1 to 3. It runs as the stress run's third part with ``ERROR_FLAGS`` expected at 0x04. Both
periods pass on the RTL. Two scratch copies of the RTL fail it::

    no clip after the scale:   BENCH FAIL stress: soft output of set 1 user 0: got ... i 159 ..., expected ... i 341 ...
    clip without the flag:     BENCH FAIL stress: ERROR_FLAGS (0x09) reads 0000, expected 0004

The release 1.1 bench passes the second copy. The generator stops when either saturation case no
longer gives flags of exactly 0x04.

Despreader queue and slips
--------------------------

The fault ``tests/faults/write_to_last_user.patch`` writes both outputs of a despreader pass of
two users to the second user's word. Sign-off's faults check sees the solve-wait run fail on it,
but in the run's first part, whose own queue of 15 users fails from set 1, so that item does not
show the queue part. A second entry runs the queue part alone (``make bench-one
BENCH_TEST=queue``) and must print ``BENCH FAIL queue``, which it does from the first output of
set 5::

    PASS  faults       5 of 5 items passed, 105 s
    write_to_last_user   caught by bench:run/test=solve_wait: BENCH FAIL solve_wait: soft output of set 1 user 0: got user 0 i 634 q 545 ..., expected user 0 i 635 q 544 ...
    queue_part_alone     the command exited with 2 and printed 'BENCH FAIL queue'
    BENCH FAIL queue: soft output of set 5 user 8: got user 8 i -3518 q 1300 erasure 0 slip 0, expected user 8 i -1090 q -1146 erasure 0 slip 0 (clk cycle 36029)

The slips, stress, backpressure, throughput and long-stall runs fail on the fault as well. The
workload-driven runs pass, since the workload case gives no pass of two users. No change of one
condition or index was found that mixes sets, so that part stays listed.

In the slips case user 6 now rises from delay 0 to 127 with an extra slip in set 2, where users
0 to 4 end on one sample and queue in passes of two, and joins that queue in set 3. Outputs stay
bit exact, user 6 of set 2 leaves as an erasure with slip 2, and ``SLIP_COUNT`` reads 3. A copy
of the model that leaves out the slip fails the run from set 0 (``got ... i 889 ..., expected
... i 890``), and ``+slips_case=workload`` fails the run's check of its own stimulus.

Status after a ring reset
-------------------------

The interface now states when a read of the status registers after a ring reset returns the
reset value (cycles 0 to 2, counted from the edge at which ``ring_in`` can first take a frame),
the values captured as the reset began (cycles 3 to 5) and current values (cycle 6 on), at both
clocks, derived from the RTL of the status handshake. The ring-reset and ring runs read at
several delays inside and outside these windows. On the RTL ``SET_COUNT`` reads 0, 0, 0 in
cycles 0 to 2, then 5, 6, 7, then 9, 10. With ``+status_read_late``, and on scratch copies whose
status synchronizer has one or three stages, both runs fail at both periods, for example::

    SET_COUNT (0x08) read in ring cycle 2 ... returned 4, expected 0 (reset value)

Sign-off's mutant 111 of the release draw, which was caught before by the ring-reset run, fails
it in cycles 1, 2, 4 and 5.

A solve that waits a whole factorization
----------------------------------------

In release 1.1 the factorization of set p + 1 starts only after the solve of set p, so the queue
case already makes the solves of sets 6 and 11 wait for the whole factorization of their own
set, at line rate and at both periods. One run with the schedule and despreader probes shows set
6 despread by cycle 28,297, the solve of set 5 ending at 28,819, the factorization of set 6 from
28,821 to 30,018 and the solve of set 6 starting at 30,020. The queue part now prints
``queue_factor_lead_cycles`` (1,640 at 8.68 ns, 1,680 at 13.02 ns), a figure and not a check,
since it depends on the engine's speed. The tracking port alone cannot cause such a wait at line
rate (tb/README.rst, Not covered).

Pivots and scan-mode resets
---------------------------

Two more parts answer survivors of the wider draws below. The long-stall run takes the new
``pivots`` case as its second part: one pivot just above each power of two from 2^9 to 2^13,
flags expected 0, and the tracking of set 4 held 1,000 cycles past sample 511 so that the
estimate of set 4 waits behind the solve of set 3 at a correlation memory. The ring run ends with
both resets in scan mode, where the interface now states that the synchronizers are bypassed.
Both pass on the RTL at both periods for ``+verilator+seed+1`` to ``+3`` and rand-reset 0 to 2.
The estimator part depends on the engine's timing: a probe saw the wait for holds from about 850
to 1,150 cycles, so a later change of the engine's speed can move it out of the window while the
outputs are still compared bit for bit.

Wider draws of the mutants check
--------------------------------

Sign-off's mutants check ran three times on the final bench of this run (commit 830622d and the
README after it): the release draw inside ``signoff run --only design,bench,coverage,mutants,faults``
and, as a probe outside the release configuration, ``--only mutants --seed 2`` and ``--seed 3``.
The same two seeds had run before on the release 1.1 bench.

=========  ===================  ===================  ===================================
draw       release 1.1 bench    this bench           survivors with this bench
=========  ===================  ===================  ===================================
release    27 of 30, 16 of 20   27 of 30, 18 of 20   9, 16, 23, 105, 108
seed 2     25 of 30, 15 of 20   29 of 30, 19 of 20   28 (proof), 92 (listed)
seed 3     26 of 30, 16 of 20   29 of 30, 16 of 20   22, 96, 104 (listed), 105, 108
                                                     (proofs)
=========  ===================  ===================  ===================================

Each seed drew the same mutants with both benches. The seed-2 draw with the release 1.1 bench
missed the bar of 26 of 30 over all modules. Survivor numbers are those of each draw. Seed 3's
four survivors in control logic remain survivors, two held by proofs and two listed.

The release draw's five survivors are held as before: bit 21 of the operand file (above), and
``u_corr0``'s write, the erasure load, the engine's return select and lane 4's accumulator by the
proofs of runs 028 and 050. For the wider draws tb/README.rst (section Mutants) gives each
survivor's change and its answer: five fail a new test (draw 2's 15, 16 and 104, draw 3's 7 and
14), three are held by new proofs in ``make proofs`` (``lane-generation-proof``,
``lane-clock-proof`` and ``lane-product-proof``, 7 to 8 minutes each, each failing on its
``PROOF_BAD=1`` copy within seconds), and four stay listed with the schedule that would show
them, since every port trace of the twelve runs equals the unmutated build's (draw 2's 92, draw
3's 22, 96 and 104). Draw 2's 16, the status synchronizer's first stage without reset, was caught
by the status window check, which it was not written for::

    BENCH FAIL ring: ERROR_FLAGS (0x09) read in ring cycle 2 after a ring reset returned 0010, expected 0000 (reset value) (clk cycle 15072)

Coverage and budget
-------------------

``coverage`` passes with 98.73% of lines (2,638 of 2,672) and 97.61% of branches (1,184 of
1,213), against 98.6% and 97.4% before. The twelve runs together took 14 to 25 s on the shared
machine and sign-off's bench step 24 to 55 s with its build, within the 40 seconds that the
runs themselves may take. The sky130 configuration's bench passes 16 of 16 with every case at 20
cycles a sample. ``faults`` passes 5 of 5, and a fresh generation of the cases equals tests/cases.

===============================  ============  ============
figure                           release 1.1   this run
===============================  ============  ============
bench runs                       12            12
cases                            6             8
``latency_cycles`` (workload)    12,804        12,804
``cycles_per_set``               2,353         2,353
``engine_cycles_per_set``                      2,353
``queue_factor_lead_cycles``                   1,640
line coverage                    98.6%         98.73%
branch coverage                  97.4%         97.61%
release draw                     27/30, 16/20  27/30, 18/20
faults                           3             5
===============================  ============  ============

Not checked
-----------

- The operand-file argument rests on reading the RTL and on the probe's runs, not on a proof.
- ``FACTOR_SAT`` is argued unreachable from the arithmetic, with the rounded steps not proved.
- No fault that mixes sets in the despreader was found, so the queue case has not been seen to
  catch one.
- The proofs of the wider draws rest on stated assumptions (the sequencer's choice of scale
  source, ``scan_mode`` low for the product flag).
- Draw 2's 16 was run at 8.68 ns only.
