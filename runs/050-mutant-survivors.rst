Run 050: survivors of the mutants check on the release 1.1 RTL
==============================================================

Sign-off's mutants check of run 046 leaves eight survivors on the release 1.1 RTL. Two lie in
units that release 1.0.1 already had and carry the proofs of run 028. The other six are listed in
tb/README.rst with the test that would catch each. We looked at all six on the RTL of commit
313179c, the frozen RTL with the despreader's fix, and wrote SymbiYosys proofs where one could
hold. The mutants are the ones that sign-off drew, and where its description of a change was
ambiguous we read the change off its mutated netlist (``mutated.v`` of the IHP check).

=========  ==============================================  =========================================
mutant     change                                          result of this run
=========  ==============================================  =========================================
17         sky130 ``u_vector``: ``read_issued`` stuck at   ``make vector-return-proof`` passes
           1 as the condition of the read data load
105        lane 4: ``single_accumulator`` inverted where   ``make lane-accumulator-proof`` passes,
           the flop holds in ``IDLE``                      ``result_accumulator`` by its inputs
23         ``solve_engine``: ``MEMORY_FACTOR0`` match      ``make engine-return-proof`` passes
           stuck at 1 in the return select
9          ``operand_file``: bit 21 stuck at 1 in the      reasoning holds, hazard not reached
           completeness AND
93         ``solve_engine``: ``y_in_lanes`` inverted in    timing only, +25 cycles a set
           ``quiet || y_in_lanes``
98         ``solve_engine``: ``queue_empty`` stuck at 0    timing only, +4 cycles a set
           in ``next_open``
=========  ==============================================  =========================================

Vector memory on sky130
-----------------------

With the mutant, the wrapper's output register loads the macros' output in every cycle instead
of only in the cycle after a read. The sky130 macro drives its word after the falling edge and
lets it go at the next rising edge, so between reads the register follows an undefined value.
The word is the same as before in the cycle after it is loaded, which is when the vector arbiter
raises ``read_valid``.

``make vector-return-proof`` puts ``memory_arbiter`` with the parameters of ``u_vector_arbiter``
(three requesters, 8 address bits, 48 data bits) in front of two copies of ``mem_1p_256x48``, the
wrapper as it is and the mutant. Requests, writes, addresses, data and later resets are free.
Both copies see the same macro pins, because the mutant changes nothing ahead of the macros. The
macro is replaced by a model of its port 0 as seen at rising edges: in the cycle after a read it
returns the data bus of that read, and in every other cycle its output is free in each copy.
The arbiter passes a requester's free write data on reads as well, so every read returns an
arbitrary word without a memory whose contents would have to be tied between the copies. The
proof asserts that at most one requester has ``read_valid``, that a read reached the macros two
cycles before, and that both copies then hold that read's word::

    [vector_return] summary: engine_0 (abc pdr) returned PASS
    [vector_return] DONE (PASS, rc=0)

It takes under a second in SymbiYosys and 6.4 s for the make target. With ``PROOF_BAD=1`` the
arbiter raises ``read_valid`` a cycle early, as in ``make memory-return-proof``, and it fails::

    [vector_return] summary:   failed assertion vector_return._witness_.check_162 at vector_return.sv:76.9-76.33 step 4
    [vector_return] DONE (FAIL, rc=2)

As a check that the proof sees the mutant at all, a copy of the miter that compares the two read
data a cycle after ``read_valid`` failed in step 5. The readers' side is not part of the proof.
The output unit loads the word only with its ``read_valid`` bit, which ``make
soft-output-proof`` covers. The engine takes its vector words by its own return pipe, and its
assertion "vector read returned late" holds ``read_valid`` high on each of them in simulation.
A lane also loads its held addend from the vector data when a matrix word writes its bias, in a
cycle that by another of the engine's assertions carries no vector word. That no job reads such
an addend was not checked.

Lane 4's accumulator choice
---------------------------

The list in tb/README.rst took this mutant to invert the accumulator that a new single job
takes (``single_accumulator <= retire_busy && !output_accumulator``). Sign-off's mutant is a
different change. In its mutated netlist the inverted bit is the flop's own output on the hold
path of ``if (job_valid)`` in state ``IDLE``, so ``single_accumulator`` toggles in every clock of
the lane while it is idle without a job and is loaded with the right value when a job is taken.
Nothing reads it in ``IDLE``: the products and captures that use it come in ``PRODUCTS`` and
``CAPTURE``, the hand-off in ``PRODUCTS``, ``CAPTURE`` and ``HANDOFF``, and the multiplier stages
that copy it carry it only beside their valid bits. The early bias and the accumulator cleared
for a new job are indexed by ``retire_busy && !output_accumulator`` directly. The mutant therefore
changes no output of the lane, whichever lane it is in and whatever jobs the sequencer gives.
The proof below holds this for all but one output directly and for that one by its inputs.

Lane 4 is not spared single jobs. A probe on every lane in the workload run counted 963 single
jobs and 294 dual jobs on lane 4, 169 of the single jobs taken with no job retiring. We ran the
testbench with both changes, each applied to a copy of ``mac_lane`` behind a parameter, on lane 4
alone and on all eight lanes, and with sign-off's own mutated build:

===========================================  ===========  ================================
change                                       lanes        testbench
===========================================  ===========  ================================
sign-off's mutant 105, its own build         4            12 of 12 runs pass
flop toggles while idle (sign-off's change)  4            workload and throughput pass
flop toggles while idle (sign-off's change)  all 8        12 of 12 runs pass
new job's accumulator inverted               4            workload and throughput fail
new job's accumulator inverted               all 8        workload and throughput fail
===========================================  ===========  ================================

The inverted choice fails on the first soft output, for example::

    BENCH FAIL throughput: soft output of set 0 user 0: got user 0 i -29394 q 29422 erasure 0 slip 0, expected user 0 i 709 q 630 erasure 0 slip 0 (clk cycle 5710)

``make lane-accumulator-proof`` puts ``mac_lane`` beside the survivor, both from zeros and a
reset, with their inputs shared and free and the lane's own assertions on its jobs taken as
assumptions. It needs ``multiclock on`` for the lane's clock gate (the kit cell's latch model
from tests/models). Our first miter asserted all 27 outputs equal in every cycle. abc's PDR
proved 26 of them, but ``result_accumulator`` was still open when two runs were stopped at
1,700 s and 2,440 s. The miter now asserts, in its place, that the two copies agree on
``output_accumulator``, on the accumulators' clear bits, on the valid bits of the three multiplier
stages, on the part bit of the last stage whenever it is valid, and on the multiplier's input
registers ``stage_read_a`` and ``stage_read_b``. The stages between those registers and the
accumulators are the same logic in both copies, on clocks that the proved outputs and valid bits
keep equal, and every register starts at zero, so the accumulators and ``result_accumulator``
are equal as well. That last step is ours and not the prover's::

    [lane_accumulator] summary: Elapsed clock time [H:MM:SS (secs)]: 0:05:01 (301)
    [lane_accumulator] summary: engine_0 (abc pdr) returned PASS
    [lane_accumulator] DONE (PASS, rc=0)

The make target takes 306 s. With ``PROOF_BAD=1``, the inverted choice of a new job, it fails in
14 s::

    [lane_accumulator] summary:   failed assertion lane_accumulator_miter._witness_.check_2097 at lane_accumulator_miter.sv:281.7-281.79 step 5
    [lane_accumulator] DONE (FAIL, rc=2)

Before that we tried k-induction (SymbiYosys with Yices) with every register pair of the two lanes
asserted equal but for the toggling bit and the part bits of empty multiplier stages. At depth 4
and 10 induction failed on the equality of ``vector``, because the multiclock model lets the
clock stay low for any number of steps. A small wrapper read by ``read_verilog -formal`` then
required the clock to toggle on ``$global_clock``, which read_slang refuses. With it, neither the
induction nor the base case had an answer after 1,200 s (depth 8), nor had PDR on the same
miter after 37 minutes. We take the multipliers of the two copies, whose inputs are only
constrained equal, to be what the solvers stall on. Register correspondence in ABC (``&scorr``) merged 409 of the 2,993
latches of the first miter, and its PDR after that was stopped undecided.

Return select of the engine
---------------------------

The case on ``returned.memory`` becomes a priority tree in sign-off's mutated netlist, and with
the ``MEMORY_FACTOR0`` match stuck at 1 the word of factor memory 0 replaces the zero of the
default branch. The word of every listed memory is unchanged. ``returned.valid`` is set only for a
read that is not on the vector stream, and ``read_memory`` only ever takes the values of
``MEMORY_NONE`` to ``MEMORY_VECTOR``, so a valid return always names a factor or correlation
memory. Every use of ``returned_word`` sits inside the engine's test of ``returned.valid`` except
``lane_word_data``, which a lane writes only with ``lane_word_enable``.

``make engine-return-proof`` proves this on ``solve_engine`` with its lanes, operand file and
pivot unit cut out (their outputs free), its inputs free and resets free after the first. It
asserts that a valid return names memory 1 to 4, and that ``lane_word_enable`` and
``return_entry_enable`` are set only with a valid return (or, for the former, with a Y word,
which replaces the data). The engine's own assertions are removed, since they hold its memories'
timing. It is a proof about the engine as it is, and together with the reading above it shows
that the mutant writes nothing new. It is not a miter of the two engines::

    [engine_return] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:07 (7)
    [engine_return] summary: engine_0 (abc pdr) returned PASS
    [engine_return] DONE (PASS, rc=0)

The make target takes 12.8 s. A bounded run of the same harness, asserting that no valid return
from factor memory 0 occurs, failed in step 11, so the assertions are not vacuous. With
``PROOF_BAD=1`` vector reads make valid returns as well, and the proof fails::

    [engine_return] summary:   failed assertion engine_return._witness_.check_5254 at engine_return.sv:61.9-61.75 step 10
    [engine_return] DONE (FAIL, rc=2)

A first bad copy, which put ``MEMORY_NONE`` reads on the return path, still passed, because no
such read is ever accepted. The new engine's zero loads run on the vector stream, whose word the
mutant does not touch, so run 019's argument (a zero load after a reset) no longer applies.

``make proofs`` with all five proofs passes in 318 s.

Survivors that change timing
----------------------------

We ran the throughput and workload runs with each survivor, using sign-off's mutated build
(``+signoff_mutant=N``):

=========  ====================  =============================
mutant     ``cycles_per_set``    ``latency_cycles`` (workload)
=========  ====================  =============================
none       2,353                 12,804
9          2,353                 12,804
23         2,353                 12,804
93         2,378                 12,804
98         2,357                 12,804
105        2,353                 12,804
=========  ====================  =============================

For bit 21 of the completeness AND the listed reasoning holds. ``complete`` gates only the start
of a triangular solve after a dense step and the rows after row 15 of a backward solve in place.
Without bit 21 these can start before entry 21 (part Q of row 5) of the step before is written,
and a lane that reads the entry then cannot tell a value two steps old from the new one by the
single generation bit. It is a hazard that changes an output only if that write comes late,
which no run does, and it costs no cycles.

For ``y_in_lanes`` the listed reasoning holds in the steady state. The inverted bit sits in the
condition shared by the state, ``lane_index``, ``word_index`` and ``group`` in ``F2_WAVE``, so S
waits for the engine to be quiet before it takes the Y rows already in the lanes (25 cycles a set
in the throughput run). On the first factorization after a reset, where ``y_in_lanes`` is low,
the mutant leaves ``F2_WAVE`` without waiting for quiet. ``F1_ZERO`` gives the lanes no job, and
a probe found the engine quiet on all 19 entries of that kind in the twelve runs, so nothing
changes there, but the RTL was not shown to guarantee it.

For ``queue_empty`` the listed reasoning holds. ``next_open`` is then never set, so the next
Cholesky row's half is opened only in ``F3_COLUMN_PREPARE`` and its copy starts later, which
costs 4 cycles a set and changes no value. A throughput run that fails above 2,356 cycles a set
would catch both of these, and the workload run's solve gaps do not.

Not checked
-----------

- The lane proof reaches ``result_accumulator`` only through its inputs and the argument above.
- The vector proof models the sky130 macro by its behaviour at rising edges, from the kit's
  behavioural Verilog. It covers neither the readers nor the held addend noted above.
- The engine proof cuts out the lanes, the operand file and the pivot unit, and shows the
  property of the engine without the mutant. Which signals read ``returned_word`` was taken from
  the RTL, not proved.
- ``make mutant-equivalence`` was not run for any of these.
- All six stay survivors of the sign-off check, which counts an output in every cycle and whose
  own proof of each was undecided after about a minute.
