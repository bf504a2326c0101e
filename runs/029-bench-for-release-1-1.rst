Run 029: the testbench made ready to be held through release 1.1
================================================================

The testbench is to stay fixed while the engine is rewritten, so every check in it must hold
the specification and not the speed of release 1.0.1's engine. Reading it against the release
1.1 targets found five faults that the bench itself must fix. Each is fixed at its cause below,
and each new check was seen to fail on a stimulus that breaks it.

Tracking bound
--------------

The solve-wait run's latest tracking phase assumed that the block takes a set's 16 transfers in
48 cycles, and its stimulus check failed a set whose last transfer came after sample 128s was
due. The code store comes last at the code memory's arbiter, behind the despreader and the
estimator. At 13.02 ns the estimate of set 10 ran from cycle 28,075 to 28,371, and the transfers
of set 11 took 135 cycles (28,276 to 28,411, 88 waiting for a grant), so the check failed on a
timing that depends on when a solve ends. A probe on the code store showed this on the release
RTL, and run 023 gets a correction, since it blamed ``smp_ready``.

The interface now bounds a set's transfers. Every cycle in which the code write waits is a code
read of the despreader or the estimator. An estimate reads 288 words, only one can overlap a set's
transfers, and the despreader reads at most 21 codes in 400 cycles, so the transfers take at most
48 + 288 + 21 = 357 cycles, which the interface rounds to 400. The bench's latest phase follows
from that bound and the clock: sample 128s - 14 at 8.68 ns and 128s - 21 at 13.02 ns. Its stimulus
check now tests the cycle in which the bench first offered user 0 (after sample 128s - k was
accepted and at least 400 cycles before sample 128s was due). The block's side is held by the
sample holds below. With the new phase the longest transfer burst measured at 13.02 ns is 137
cycles (set 7, behind an estimate), and every set is complete before its first sample is due.

Solve gaps in the workload
--------------------------

After the solve-wait run's waits became figures, no check held "no solve waits for a
factorization at line rate", and an engine that drifts behind the line a little every set would
pass until the latency limit. The workload run has no despreading queue, so its gap from a set's
last sample to the output of set s - 2 is constant when the engine keeps up. It now fails when
the gap of a set from 2 on exceeds the least by more than one despreading time and one sample
(102 cycles at 8.68 ns, 92 at 13.02 ns). The solve-wait run takes the same margin for its wait
count and still does not fail on waits. The case's 12 output sets catch a drift of 10 cycles a set
at 8.68 ns and 9 at 13.02 ns. An engine with a solve of 1,000 cycles and a factorization of
1,280 would fall 15 cycles a set behind at 13.02 ns (1,000 + 295 + 1,280 = 2,575 cycles against
2,560), which the case catches, so it was not lengthened.

Core resets
-----------

Both core-reset runs reset once, at a random cycle of set 5, where an engine of release 1.1
would be idle or past its solve. Each now resets three times, placed from port events: 100 to
300 cycles after the sample that completes set p (the solve of p), 0 to 16 cycles after the
first soft output of set p - 2 (the estimate of p + 2) and 320 to 640 cycles after that output
(its factorization), with p drawn from 3 to 5. The case restarts from set 0 after each reset and
runs to its end after the third. The bench fails a reset whose placement the ports contradict.
Each reset changes the parity of the copy handshake, so the two runs meet every phase at both
parities. A probe in the engine and the estimator confirmed all six resets in their phases for
seeds 1 to 6 at 8.68 ns. The runs keep their non-default configuration, their accesses in the
first cycle after each reset, and their count of twelve.

Look-ahead and sample holds
---------------------------

The look-ahead run counted every cycle with ``trk_ready`` low, which the handshake alone gives
in every set. It now counts only the cycles in which a set's first transfer waits while the
sample that set t - 4 needs at delay 0 has not arrived, and requires one such wait longer than
the tracking bound (3,043 cycles at 8.68 ns, 1,773 at 13.02 ns).

Latency counts from a sample's acceptance, so a due sample held back would hide time. Every
line-rate run with the decoder always ready now prints the longest hold (``FIGURE
sample_hold_cycles``) and fails a hold beyond one sample period, except where the interface
allows more: set 0 waits for its own transfers (400 cycles from the first offer), and after a
core reset also for the configuration copy (8 ring periods and 16 cycles, from the RTL of the
crossing). The longest hold is 49 cycles (sample 0) in every run without a core reset and 81 to
94 cycles after one.

Runs
----

``signoff run signoff/mud_top.toml -j 4 --only lock,design,bench,coverage,mutants`` on the
release RTL, with the bench of commit e8e72a6::

    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 469 s
    figures: bench_latency_cycles=13238 bench_sample_hold_cycles=49 bench_cycles_per_set=3532
             bench_solve_waits=5 bench_solve_wait_cycles=998

The mutants check caught 26 of 30 mutants over all modules and 17 of 20 in control logic, with
the same seven survivors as in run 028. Each bench run takes a few seconds against the
configuration's limit of 40. The sky130 configuration (``--only lock,design,bench``)
fails the same eight runs on latency as before, each listed in ``signoff/pending``::

    OPEN  bench        8 of 16 items passed, 24 s

Its workload run also fails on the solve gaps (all 10 sets from 2 on, up to 9,046 cycles over
the least), because the engine falls about 970 cycles a set behind the line. No sample is held
longer than 49 cycles there (82 after a core reset), so the latency of 18,478 cycles comes from
the engine and not from ``smp_ready``. The solve-wait run there no longer reports late tracking.
``signoff run --only gatesim`` passes all twelve runs on the IHP synthesized netlist from every
start (151 s).

=====================================  ====================  ====================
figure                                 before                this run
=====================================  ====================  ====================
IHP bench, coverage, mutants           pass, pass, 26 of 30  pass, pass, 26 of 30
IHP latency, workload and solve wait   13,238 and 14,246     13,238 and 14,246
IHP waits and longest wait             5 of 6, 998           5 of 6, 998
IHP longest sample hold                not measured          49 (91 and 92 after
                                                             a core reset)
IHP workload gaps over the least       not measured          0 (margin 102)
latest tracking phase, 8.68 / 13.02    128s - 2 / 128s - 3   128s - 14 / 128s - 21
core resets and their phases           one, at set 5         three, in a solve,
                                                             an estimate and a
                                                             factorization
sky130 runs failing                    8 of 12               8 of 12
sky130 solve-wait failures             latency, tracking     latency
                                       76 cycles late
=====================================  ====================  ====================

``make schedule`` still passes its three runs with the same figures.

Bad inputs
----------

The same bench binaries, run by hand with the plusargs that exist only to break one check each:

=========================================  =========================================================
plusarg and run                            result
=========================================  =========================================================
``+late_tracking``, solve wait             fails: 14 of 14 sets offered less than 400 cycles ahead
                                           (at worst 388 at 8.68 ns, 398 at 13.02 ns)
``+tracking_pause``, workload              fails: sample 768 held 115 cycles against 30 (8.68 ns),
                                           85 against 20 (13.02 ns)
``+decoder_drift=10``, workload            fails: set 11's gap 111 cycles over the least (8.68 ns);
                                           ``+decoder_drift=9`` passes at 100
``+late_reset``, both core-reset runs      fails: all three resets of each run, after the output
                                           that bounds their phase
``+lookahead_behind``, look-ahead          fails: no wait of a first transfer at the look-ahead
                                           bound, at both clocks
``+early_tracking``, solve wait            fails as before (14 of 14 sets, up to 3,450 cycles early)
``+case=workload``, solve wait             fails as before (no set with 15 users on one sample)
=========================================  =========================================================

Not checked
-----------

The resets in an estimate and in a factorization are placed from the specification's figures
of release 1.1 (an estimate starting at most 256 cycles before its solve ends, a factorization
of 1,146 cycles), which no built engine has shown yet. The ports show only that they came after
the tracking of their set and before the next solve's output. The routed IHP netlist is not in
this work tree, so ``gatesim`` ended with an error on its build, and the sky130 netlist's
gate-level runs were not repeated. Coverage and mutants at 13.02 ns stay unmeasured, as listed.
A drift of less than about 10 cycles a set passes the workload run.
