Run 045: equivalence of the placed netlist on the release 1.1 RTL
=================================================================

On the RTL of commit 99a5679 (release 1.1's engine and the despreader's passes of two users),
``make equivalence`` gave no answer: INCONCLUSIVE (exit 2) after 285 s, where release 1.0.1's
placed netlist was proved in 51 s. The check's diagnosis named registers of the RTL that have no
partner in the netlist, ``u_solve_engine.stage_two_product[10:0]`` among them, said that 4,869
registers of the RTL stayed unknown, and asked for the resets to be named. The lines are in
Tools, section Notes.

Cause
-----

Neither the unpaired registers nor the reset was the cause. With ``rst_n`` and ``ring_rst_n``
named as the reset in a copy of the job, the check used up its budget at 1,062 s with the same
registers unknown. With every unread register bit of the engine narrowed, it again ended
INCONCLUSIVE with the same 4,869 registers unknown.

The cause is in the despreader. Its slot counters ``code_slot`` and ``write_slot`` are two bits
wide and step one past the pass's last slot, while ``slot_user``, ``sum_i`` and ``sum_q`` have
``PASS_USERS`` = 2 entries. Synthesis warns that the three reads can pass the end. In the RTL such
a read has no defined value, and the check demands that the netlist agree with every value it
could take. In the reachable states these words are never used, because while a counter is
past the last slot either no request is raised or the status word is selected. The check's runs
also start from other states, and we take it that there the undefined words reached the
arbiters' registers, so the registers that it paired differed in its runs and it found no
relation between the two designs. Release 1.0.1's despreader had no indexed slot arrays.

Fix
---

The despreader's slot reads take only the index bits that the slot arrays need
(``SLOT_BITS``, 1 for two users), so a read cannot pass the end. Synthesis already read them
this way, so the netlist keeps its 86,996 cells. With ``PASS_USERS`` = 3 the index could pass the
end again, and the read would need a guard.

The engine's registers are also narrowed to the bits that are read, as a design fix. The check
does not need it. It saves 150 cells after synthesis (86,846, registers unchanged at 11,086,
since synthesis already dropped these bits).

=============================  ===============  ===============  ====================================
register                       before           after            change
=============================  ===============  ===============  ====================================
``stage_two_product``          ``[31:0]``       ``[31:11]``      product kept in
                                                                 ``stage_one_product``, rounding
                                                                 of ``{stage_two_product, 11'd0}``
``step_destination_base``      ``[7:0]``        ``[7:4]``        loaded from
                                                                 ``program_destination_base[7:4]``
``copier_position``            ``[4:0]``        ``[3:0]``        increment ``4'd1``
``return_pipe``                28 bits a stage  25 bits          no ``convert``, ``group`` is
                                                                 ``[0:0]`` from ``read_address[0]``
``vector_pipe``                28 bits a stage  21 bits          own ``vector_return_t`` without
                                                                 ``half``, ``group`` and ``mask``
=============================  ===============  ===============  ====================================

Some unread bits stay. ``stage_one_tag[13:12]`` and ``stage_two_tag[13:12]`` (the form bits)
are kept, because the fault ``result_stage_zero.patch`` rewrites the line that loads
``stage_one_tag`` and would no longer apply. The read pipes of requesters that never take
``read_valid`` (code arbiter requester 2, vector arbiter requesters 0 and 1) and the sample
wrappers' ``read_data[31:24]`` were unread in release 1.0.1 too, and its proof closed with them.

Before and after
----------------

The synthesized netlist was checked with the job of ``make equivalence`` in a scratch folder,
and the placed netlist by ``make equivalence`` itself, all on four threads (placement on release
1.0.1's outline). The first row is from main's own build, on eight threads.

=========================================  ===========  ==============================  ========
RTL                                        netlist      verdict                         time
=========================================  ===========  ==============================  ========
99a5679                                    placed       INCONCLUSIVE (exit 2)           285 s
99a5679, resets named                      placed       INCONCLUSIVE, budget used up    1,062 s
two engine registers narrowed              synthesized  INCONCLUSIVE (exit 2)           316 s
every unread engine bit narrowed           synthesized  INCONCLUSIVE (exit 2)           385 s
despreader fixed, engine as 99a5679        synthesized  EQUIVALENT (exit 0)             26 s
despreader fixed, engine narrowed          synthesized  EQUIVALENT (exit 0)             27 s
despreader fixed, engine narrowed          placed       EQUIVALENT (exit 0)             78 s
the same, ``EQUIVALENCE_BAD=1``            placed       NOT-EQUIVALENT (exit 1)         127 s
=========================================  ===========  ==============================  ========

``EQUIVALENCE_BAD=1`` turns the netlist copy's first AND gate (``_076619_``) into an OR gate. The
check finds the difference at the factor memory's data pin ``u_factor0.u_macro.A_DIN[25]``.

The bench (``signoff run ... --only lock,design,bench``) passes 16 of 16 items with the same
figures as on 99a5679: 2,585 cycles a set, latency 12,886 cycles, queue latency 13,429 cycles.
Both fault patches still apply.

Not checked
-----------

Sign-off's ``equiv`` and ``rtl`` checks read the routed block after its ECO (``6_final.def``),
which this build does not have, so as configured they cannot run. We gave them the placed DEF as
that file (``-D variant=placed``, a link in the build folder). Both passed, with the scan
outputs not compared and scan held off:

=========  ===========  ======  ================================================================
check      items        time    note
=========  ===========  ======  ================================================================
equiv      6 of 6       34 s    placed netlist against the synthesized one, a full proof
rtl        7 of 7       999 s   against the RTL, 2,570 of 35,786 compare points rest on 20,000
                                random cycles (``u_corr_estimator.buffer_now[79]`` and others)
=========  ===========  ======  ================================================================

The routed netlist, the sky130 build, coverage, mutants and the fault runs were not checked.
The engine commits of run 032 came in between. The two fixes went on top of them as commits
7c44333 and 0f2b683, and that RTL's synthesized netlist was proved equal in 30 s by the same
job; its placed netlist is taken up in run 048 and the CI run of the landing.

Afterwards the narrowing of the engine's unread bits (0f2b683) was taken back in b1ec57f. On the
RTL of run 032 synthesis counted 81,924 logic cells with it and 81,391 without, against the
specification's limit of 81,656. Synthesis drops those bits in both cases, and the unread bits stand in the RTL again.

On the RTL after that (commit 6f2989c: the despreader's fix with the engine of run 032, 81,391
logic cells), ``make equivalence`` on its placed netlist ended EQUIVALENT (exit 0) in 67 s, so
the proof does not need the narrowing.
