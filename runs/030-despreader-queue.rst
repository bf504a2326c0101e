Run 030: a queue of 16 users and delays that fall from 127 to 0
===============================================================

The testbench is held fixed while release 1.1 rewrites the engine and the despreader, so the
cases that the new despreader needs must be in it before that. Two were missing. No run put all
16 users of a set on one sample, which gives the worst latency of the release 1.1 schedule
(specification, section Engine of release 1.1, Budgets). No run had delays that fall from 127
to 0 between two sets while users of the earlier set are still queued, the case in which a pass
of up to three users could take a user of the next set or one user twice.

We added the queue case to ``model/make_cases.py`` without touching the model. It is the
workload with two changes. Sets 5 and 10 have every user at delay 127, and in sets 6 and 11
every user falls to delays 0 to 3, user 9 to 0 with a skip and the rest without a slip. The
interface lets each set have its own delay and has no rule for the change between sets, so both
forms are allowed (testbench notes, section Despreader queue). The existing cases were written
again into a scratch folder and are byte-identical to ``tests/cases``.

The sign-off bench takes at most twelve runs, and a thirteenth entry in the design files failed
the design check::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

So the case runs as the second part of ``solve_wait``, after a fresh power-up and with the same
latest tracking phase, as ``stress`` carries the saturation case. Its figures have the prefix
``queue_``, and ``+test=queue`` runs it alone. The part checks latency and sample holds like
every line-rate run, and a new check fails it unless the case holds a set of 16 users at delay
127 followed by three or more users at delays 0 to 3.

Runs
----

``signoff run signoff/mud_top.toml -j 4 --only lock,design,bench`` on the release RTL, with the
bench of commit 1135043::

    PASS  bench        16 of 16 items passed, 20 s
    figures: bench_latency_cycles=13238 bench_sample_hold_cycles=49 bench_cycles_per_set=3532
             bench_solve_waits=5 bench_solve_wait_cycles=998 bench_queue_latency_cycles=14331
             bench_queue_sample_hold_cycles=49 bench_queue_solve_waits=7
             bench_queue_solve_wait_cycles=2548

The queue part of the solve-wait log reads::

    set 5: 16 users at delay 127, then 15 users at delays 0 to 3 (6 at 0) in set 6
    set 10: 16 users at delay 127, then 15 users at delays 0 to 3 (6 at 0) in set 11
    tracking of each set offered at least 418 cycles before its first sample was due
    solve of set s + 2 waited in 7 of 10 sets, by up to 2548 cycles; 1673 cycles from its
    last sample to the first soft output of set s without a wait

Coverage and mutants on IHP (``--only lock,design,bench,coverage,mutants``) still pass, with the
same seven survivors as in run 029::

    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 432 s

On the sky130 configuration (``--only lock,design,bench``) the bench stays at 8 of 16 with
the same eight runs failing on latency. The solve-wait run there now fails in both parts, and
its row in ``signoff/pending`` gives the queue part's figures.

=====================================  ====================  ========================
figure                                 before                this run
=====================================  ====================  ========================
IHP bench                              16 of 16              16 of 16
IHP solve-wait latency, waits          14,246, 5 of 6 (998)  14,246, 5 of 6 (998)
IHP queue latency, 8.68 ns             no run                14,331 against 15,360
IHP queue waits                        no run                7 of 10, up to 2,548
IHP queue longest sample hold          no run                49
sky130 queue latency, 13.02 ns         no run                18,478 against 10,240
sky130 queue waits                     no run                9 of 10, up to 9,583
sky130 runs failing                    8 of 12               8 of 12
=====================================  ====================  ========================

Bad inputs
----------

=========================================  =========================================================
plusarg and run                            result
=========================================  =========================================================
``+queue_case=solve_wait``, queue          fails: no set with 16 active users at delay 127 followed
                                           by three or more at delays 0 to 3
``+queue_case=workload``, queue            fails the same way
``+late_tracking``, queue                  fails: 14 of 14 sets offered less than 400 cycles ahead
                                           (at worst 388 at 8.68 ns)
=========================================  =========================================================

Not checked
-----------

The release RTL despreads one user a pass, so it cannot show the fault that the case is for.
That a pass mixing sets or users would change the outputs rests on the case's shape (users of
set p + 1 ready within four samples while set p's queue runs for at least 380 cycles). No RTL
mutant of such a despreader was built. The case has no delay that rises from 0 to 127 with an
extra slip while users are queued, and a pass whose users spread over more than 3 samples
gives the same outputs, so only the latency limit sees it.
