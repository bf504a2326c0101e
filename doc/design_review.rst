Design review
=============

The plan was reviewed before any design work, against the requirements and
the sign-off limits, by working concrete cases through it. A second review of
the plan raised six more cases, a reading of the signed-off design at RTL
freeze raised two more, a reading of release 1.0's hand-off raised nine, the
review of release 1.1's plan four, readings of the testbench against release
1.1's targets eight (E5, and T1 to T7 before the testbench is held fixed), and the review of the release 1.1 engine's
specification 29, which share 20 rows. Each row gives the failing case, its
severity, what was done about it and the run or check that covers it. Run names are the
testbench's (``+test=NAME``) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With delays 0 and 127 in one set, a solve that waits for the whole
       factorization after the last sample misses the latency limit (15,166
       cycles with a 2,560-cycle engine).
     - serious
     - The factorization runs ahead of the samples; only the solve follows the
       last sample. Latency is counted per user from its own last sample.
     - ``workload`` (every set has delays 0 and 127) prints
       ``latency_cycles``, held by the goal ``bench_latency_cycles``.
   * - R2
     - A delay that drifts across the symbol boundary leaves a user with no
       symbol, or two, in one set, and every later symbol is despread one set
       off.
     - serious
     - ``trk_slip`` (none, skip, extra); the user is inactive for that set,
       leaves as an erasure, and ``SLIP_COUNT`` counts it.
     - ``slips`` (skip and extra in mid-stream, bit-exact).
   * - R3
     - Choosing the lane count by instance count alone gave engines that miss
       the throughput or latency goal.
     - serious
     - The lane count is the smallest that meets both goals with margin; the
       instance count is reported beside it.
     - ``throughput`` and ``workload`` figures in the run table.
   * - R4
     - Two Newton steps and the next pivot's update make a 20-cycle pivot loop
       against 14.
     - serious
     - One Newton step from a 192-entry seed table, the pivot normalized in the
       seed cycle; the loop is 13 cycles (specification, pivot loop).
     - RTL assertion in ``solve_engine``, active in every run. It counts
       from the pivot entry's first result stage, so a register added ahead
       of that stage would lengthen the loop unseen (run 016); the
       assertion is not yet changed.
   * - R5
     - After an even number of commits a core reset requests no copy; after an
       odd number a ring reset sends the defaults into a running core.
     - serious
     - The core asks for a copy by a level after its own reset; a ring reset
       blocks every copy until the handshake has realigned.
     - ``core_reset_odd``, ``core_reset_even``, ``ring_reset``.
   * - R6
     - Two users with the same code and delay at sigma^2 = 0 give a zero pivot,
       and the error is carried into every later set.
     - serious
     - Pivot floor, saturation of the loading and of L, error flags; zero
       history after a reset.
     - ``stress`` (flags 0x09 expected, later sets bit-exact); gate
       simulation from random starts for the first sets.
   * - R7
     - Shifting a 0 through a reset synchronizer clears its domain; a bypass
       that stays live in func breaks the reset crossing.
     - serious
     - ``scan_mode`` bypasses the synchronized resets in shift only; both
       modes hold ``scan_mode`` and ``scan_en`` by case analysis, and the reset
       crossing entry is limited to func.
     - sign-off crossings in both modes and ``make scan-check`` on the
       routed netlist, both passing (run 019).
   * - R8
     - sigma^2 was added twice, once by the estimator and once in S.
     - minor
     - Added once, by the estimator, to the diagonal of R0.
     - ``slips`` at two nonzero values of sigma^2.
   * - R9
     - A source that never idles overwrote correlation and sample slots still
       in use.
     - minor
     - Interlocks on finished-set counts in the window sequencer
       (specification, memories and slot rotation).
     - ``throughput`` (never-idle source, stalling decoder, bit-exact).
   * - R10
     - A 16-set delay look-ahead needs 1,792 flops.
     - minor
     - Four sets in the delay table, three ahead at line rate.
     - ``lookahead``.
   * - R11
     - The size check allows 1.5 times 60,000 cells.
     - minor
     - None needed; the ceiling is twice the planned 30,000 on purpose. The
       count against 30,000 is reported.
     - first synthesis count in the run table.
   * - R12
     - Row S held 1,967.5 um of macros in a core about 2,050 um wide.
     - minor
     - ``u_vector`` moves under ``u_factor1``; the outline is sized from the
       area after the tree and repair.
     - ``scripts/check_floorplan.py`` in CI.
   * - R13
     - The 512x32 read leaves about 1.1 ns at the slow corner, not 1.3 ns.
     - minor
     - Output register stays at the macro pins.
     - ``make sram-report`` on the routed block with sign-off's extraction:
       0.836 ns of slack on both 512x32 read paths, 0.97 to 2.47 ns on the
       others (run 019).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Four copies of one hard macro on a ring cannot hold different node
       numbers, so a write to one carrier's mask changes all four.
     - serious
     - Static input ``ring_in_node[6:0]``, tied per instance by the chip.
     - ``ring`` (frames for other nodes forwarded unchanged and in order),
       and ``make two-node-check``: two copies of the block chained on the
       ring with nodes 0x15 and 0x14, each holding and applying its own
       configuration. With both at 0x15 it fails.
   * - S2
     - With the tracking loop four sets ahead, set q + 4 overwrites the delays
       of set q while the despreader and the estimator still need them.
     - serious
     - Set q is accepted only when the despreader has finished q - 4 and the
       estimator has built q - 3, which reads set q - 4's delays.
     - ``lookahead`` (bit-exact with tracking as far ahead as allowed).
   * - S3
     - The decoder cannot tell a skipped symbol from an extra one and loses its
       symbol count.
     - serious
     - ``soft_slip`` carries the reported slip with every soft symbol; an extra
       symbol erases both symbols of its set.
     - ``slips``.
   * - S4
     - A mask change reaches the estimator, despreader and output unit in
       different sets.
     - serious
     - The applied configuration is latched with a set when its last tracking
       transfer is accepted, and every unit uses that copy.
     - ``slips`` (mask changed for sets 3 to 6, loading at set 6).
   * - S5
     - A ring reset in the capture window of a copy can leave a configuration
       that nobody wrote.
     - serious
     - Capture into a shadow register, apply three cycles later only if the
       ring stayed out of reset, else discard. The core sees the ring reset
       through a two-stage data synchronizer, so the flag never changes
       between ``clk`` edges (sign-off's crossing check failed the first
       version, which asserted it asynchronously).
     - ``make crossing-check``: the crossing alone, with a ring reset swept
       over every clk edge of a copy at five offsets (835 cases). The applied
       value is always the old or the new configuration, and a copy that
       skips the discard fails it. The metastable case itself is not
       simulated.
   * - S6
     - With a stalled decoder the despreader overwrites matched-filter outputs
       that a later refinement needs.
     - serious
     - The despreader starts set q only after the solve of set q - 2, so the
       sample memories fill and ``smp_ready`` falls.
     - ``long_stall`` (decoder stalled for over eight symbol periods).

At RTL freeze
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The pivot-loop assertion counted from the pivot entry's stage one, so a
       register ahead of that stage made the loop 15 cycles without firing it.
       Measured from the read of r[j] to the first cycle that can read
       r[j + 1], pivot 1 took 33 cycles: its operand-file half opened only once
       the copier had finished row 0, so r[1] reached the file as the last
       entry of the copy of row 1.
     - serious
     - The specification defines the loop that way and the assertion measures
       exactly it. A column's half now opens while the copier fills the other
       half, so pivot 1 is written straight into it (13 cycles). Longest loop
       over every bench run: 14 cycles. Throughput went from 3,539 to 3,532
       cycles a set.
     - The assertion in every bench run. Sign-off's ``faults`` plants the
       register of run 016 and the old column rule, and the bench must fail on
       each. Run 020.
   * - F2
     - The latency estimate's upper end (a solve of set s + 2 that waits for a
       whole factorization, about 15,100 cycles) was reached by no run, so the
       margin to 15,360 rested on arithmetic alone. Tracking at the latest
       phase the interface allows cannot start that factorization late enough
       (it ends at least 1,600 cycles early), but a solve of set s + 1 delayed
       by users that share the largest delay can.
     - serious
     - No RTL change: the worst case reached waits about 1,000 cycles and
       measures 14,246 cycles. The specification's latency estimate now counts
       the despreading queue and the wait as measured.
     - ``solve_wait`` (odd sets with 15 users at delay 127, tracking at the
       latest phase), which counts the solves that waited at the ports and
       fails with none. Sign-off goal on ``bench_max_latency_cycles``.
       Run 020.

Reading of release 1.0's hand-off
---------------------------------

Release 1.0 was read as chip integration would receive it, views and bench
included. Each case below was shown on release 1.0 (the layout rebuilt from
its commit, run 022) and is fixed in release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The timing models were written from the flow's extraction, whose clock
       insertion delay is about 0.17 ns below sign-off's. Timed on release
       1.0's slow model and on its netlist with sign-off's SPEF, 33 of 36
       port slacks differed by more than 20 ps, up to 0.34 ns: the setup
       slack of ``soft_valid`` read 0.34 ns better on the model, the hold
       slack of ``smp_i[0]`` 0.20 ns better.
     - serious
     - Each model is written from sign-off's own SPEF of its corner, in a
       session of its own, and a typical model is added, since sign-off
       extracts and times that corner too. The SPEFs handed off are the same
       files.
     - ``make model-check``: 18 ports per corner on the model and on the
       netlist with its SPEF, under the same constraints and 5% derates,
       fails beyond 20 ps. Sign-off ``rebuilt``. Run 022.
   * - H2
     - The hand-off netlist was the flow's final netlist, which leaves out
       every cell without a logic function. The 9 antenna diodes of release
       1.0's layout were in its SPEF and GDS but not in the netlist, so the
       SPEF named instances that the netlist lacks.
     - serious
     - The netlist is written from the final database that the GDS and the
       SPEFs come from, and it leaves out only cells with supply pins alone
       (fill and decap).
     - ``make netlist-spef-check`` compares instance and net names with
       every SPEF and fails on release 1.0's pair. Run 022.
   * - H3
     - ``make handoff-check`` timed the hand-off SDCs with the kit's
       Liberty release 0.1.4, while the layout and sign-off time with the
       flow platform's 0.1.3, whose clock tree reads about 1 ns shorter.
     - minor
     - It reads the platform's release, and the integration notes name it.
     - ``make handoff-check``. Run 022.
   * - H4
     - The functional SDC, and from it the hand-off SDC, carried a comment
       about the sky130 reference, which the IHP hand-off has no part in.
     - minor
     - The comment is gone, and the hand-off SDC's generator stops on any
       comment that names the other kit.
     - ``make handoff``, which fails on release 1.0's functional SDC.
       Run 022.
   * - H5
     - Inputs loaded the chip's drivers with up to 258 fF (``scan_in[8]``),
       243 fF (``scan_in[3]``) and 155 fF (``soft_ready``). Global placement
       had pulled their port buffers toward the loads, up to 1,302 um from
       the pin, and timing repair replaced two of them further in.
     - minor
     - After global placement every input buffer goes back beside its pin and
       is held untouched by repair. ``scan_mode`` and ``scan_en``, which get
       no port buffer, get one there. The largest input load is now
       9.3 fF (``scan_mode``), the clocks aside.
     - Pin capacitances of the hand-off models; run 022.
   * - H6
     - The testbench offered a sample every 30 cycles at any clock period, so
       the sky130 reference ran at two thirds of its line rate and passed
       every run. At its own rate (20 cycles a sample) it misses both rate
       goals: 3,532 cycles a set against 2,560, and a latency of 18,478
       cycles against 10,240, with 8 of 12 runs failing.
     - serious
     - The testbench takes the sample spacing and the latency limit from the
       clock period, and the sky130 configuration has the solve-wait run. The
       misses stand in the pending list, since closing them is the engine
       change of the next release. At 8.68 ns every run is unchanged cycle
       for cycle.
     - Sign-off ``bench`` and ``goals`` on both configurations; ``make
       gate-compare`` states each run's rate. Run 023.
   * - H7
     - ``make -n signoff`` ran the sign-off, because its recipe line names
       ``$(MAKE)``, which make executes even in a dry run.
     - minor
     - The recipe calls its sub-makes through a copy of ``MAKE``.
     - A dry run that changes no file and starts no process. Run 022.
   * - H8
     - The specification's schedule table came from a development bench of
       an earlier RTL (3,537 engine cycles a set), not from the signed-off
       RTL.
     - minor
     - ``make schedule`` runs the top-level testbench on the RTL with a probe
       in the engine and the estimator. The table now holds its figures
       (3,530 cycles a set) and names the run.
     - Run 023.
   * - H9
     - Release 1.0's DRC left out the kit's extra rules, as a release of over
       10,000 cells does, so they were unchecked on that layout.
     - minor
     - The extra rules run on release 1.0.1's layout in a sign-off DRC of
       their own.
     - Run 024: sign-off ``drc`` passed, 862 rules and no marker.

Plan of release 1.1
-------------------

Release 1.1 changes the engine so that the sky130 reference keeps its line
rate (2,560 cycles a set at 76.8 MHz, a latency within 10,240 cycles). Its
plan was reviewed by reading, with the budgets recomputed from release 1.0's
measured figures, before any RTL change. The plan was fixed as stated below.
No release 1.1 RTL exists yet, so the last column names the runs that must
hold each fix, none of which has been run on it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The latency budget counted 16 users at 64 cycles and a 16-cycle tail.
       With one user at delay 0 only 15 can share delay 127, the despreader
       takes 72 cycles a user and the output tail is 89 cycles
       (13,238 = 11,490 + 72 + 1,587 + 89 at 30 cycles a sample). The
       solve-wait case at 20 cycles a sample then gives
       7,660 + 1,080 + 1,587 + 89 = 10,416 cycles against 10,240.
     - serious
     - The solve and any wait for the engine get 1,411 cycles. The solve must
       get shorter (about 1,300 cycles), the despreading queue shorter, or
       both.
     - ``solve_wait`` and ``workload`` on the sky130 configuration, latency
       within 10,240 cycles.
   * - E2
     - The estimator starts set q only after the solve of q - 2, so at line
       rate a solve, an estimate (about 290 cycles) and a factorization run
       in series before the next solve can start. With a solve of 1,200 and
       a factorization of 1,232 that is 2,725 cycles against 2,560, and from
       reset the solve of set 4 waits 1,173 cycles (set 3's latency 10,359).
       The never-idle throughput run hides it.
     - serious
     - Solve, estimate and factorization must fit one set period with 5%
       margin, so solve and factorization together take at most about 2,140
       cycles.
     - The line-rate runs at 76.8 MHz from reset with the solve-wait pattern,
       whose wait figures (``solve_waits``, ``solve_wait_cycles``) are
       compared with the specification's, beside the throughput figure.
   * - E3
     - With two passes sharing the result path and the operand file's write
       port, a solve result ready in cycle 8 of a pivot goes first, the
       diagonal enters in cycle 9 and r[j + 1] can be read only in cycle 15,
       so the loop measures 15 cycles and the assertion fails. The solve puts
       about one result in four cycles through the path.
     - serious
     - The pivot loop's slots take precedence over every other result on the
       result path and on the write port.
     - The engine's pivot-loop assertion in every testbench run.
   * - E4
     - Working on two sets at once needs 64 operand words, a second vector and
       two more accumulators in every lane: about 7,960 cells before control
       against an allowance of 7,423, and a 64-word operand file against the
       32 words that the requirements fix.
     - serious
     - Two sets at once is dropped. The speed-up must come within the fixed
       sizes: interleaved chains in a lane, packed dense steps, overlapped
       steps of one solve and a despreader that takes two users at a time.
       The specification lists every added register with its cells.
     - Sign-off ``size`` within 10% above release 1.0's 74,233 cells, and the
       specification's list of added state.
   * - E5
     - Found when release 1.0.1's testbench was read against these targets.
       The ``solve_wait`` run failed with "no solve waited for a
       factorization" when no timed set's gap exceeded the fastest by more
       than 100 cycles. An engine that meets E2 need not wait at line rate
       (the specification's engine counts no wait at either clock), so the
       run would fail a design that meets its targets, and a testbench held
       fixed through the engine change could not be corrected. Waits behind
       a despreading queue remain possible on such an engine, so they cannot
       be forbidden either.
     - serious
     - Before the testbench is held fixed, the run checks its own stimulus
       (every set's tracking at its latest phase, the timed sets present)
       instead of the engine's speed, and prints the wait count and the
       longest wait as figures. Latency, held in every run, stays the
       requirement.
     - Run 027: ``solve_wait`` passes on release 1.0.1's RTL at 8.68 ns
       (latency 14,246, ``solve_waits`` 5, ``solve_wait_cycles`` 998) and
       fails with ``+early_tracking`` and with ``+case=workload``. At
       13.02 ns it fails on latency only, as signoff/pending lists. The
       specification gives the wait figures expected of the new engine at
       both clocks.

Testbench before it is held fixed
---------------------------------

The testbench is held fixed through release 1.1's engine change, so it was read whole against
release 1.1's targets by an engineer who had not written it, looking for checks that hold the
engine's speed or an order that the specification leaves free, and for cases that a faster
engine needs and no run drives. Each finding was worked through with release 1.0.1's runs at
both clocks and a set-level count of the schedule. Run 029 gives the fixes' results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The latest tracking phase assumed that the block takes a set's 16 transfers in 48 cycles.
       The code store is last at the code memory's arbiter, behind the estimator's 288 code
       reads of an estimate, so at 13.02 ns set 11's transfers took 135 cycles (88 without a
       grant) and the set was reported 76 cycles late, which run 023 had blamed on
       ``smp_ready``. A release 1.1 engine whose estimate overlaps a set's transfers would fail
       the check although it meets every target.
     - serious
     - The interface bounds a set's transfers at 400 cycles (48 + 288 + 21 despreader reads,
       rounded up), the testbench's latest phase leaves that bound (user 0 offered 14 samples
       ahead at 8.68 ns, 21 at 13.02 ns), and its stimulus check tests its own offers. Run 023
       has a correction note.
     - ``solve_wait`` at both clocks; ``+late_tracking`` fails (run 029).
   * - T2
     - CI ran the testbench only on the IHP configuration, at 8.68 ns. An engine with a solve of
       1,200 and a factorization of 1,232 cycles (review row E2) passes every run there and
       misses only at 13.02 ns, which ran outside CI.
     - serious
     - CI also runs the testbench on the sky130 configuration. Its listed misses stay open, and
       an unlisted failure fails CI (seen with one pending row removed).
     - ``make ci``.
   * - T3
     - No run without a despreading queue held that no solve waits for a factorization at line
       rate. An engine of 2,575 cycles a chain (never idle 2,432) falls 15 cycles a set behind
       and passes every run, crossing the latency limit only after about 95 sets.
     - serious
     - The workload run fails when a solve from set 2 on starts more than one despreading time
       and one sample period (102 cycles at 8.68 ns, 92 at 13.02 ns) later after its last sample
       than the fastest. Over its 12 output sets that catches a drift of about 10 cycles a set.
       The solve-wait run only prints its waits, because an engine within the period budget can
       still wait there behind the despreading queue.
     - ``workload``; ``+decoder_drift=10`` fails and ``=9`` passes (run 029). A slower drift
       passes.
   * - T4
     - Both core-reset runs reset once at a fixed sample count, where an engine within the
       period budget is idle at 8.68 ns and past its solve and estimate at 13.02 ns, so no run
       reset the core in a solve, an estimate or a factorization.
     - serious
     - Each core-reset run resets three times, placed from port events: in the solve of a set,
       in the next estimate and in the next factorization, at both copy parities, each with an
       access in the first cycle after it and checked against the outputs that had left.
     - ``core_reset_odd``, ``core_reset_even``; ``+late_reset`` fails (run 029). For the
       estimate and the factorization the phases rest on the specification's figures until the
       new engine is built.
   * - T5
     - The target of 2,432 engine cycles a set is held by no goal: an engine of 2,440 cycles
       passes every run and both goals (3,840 and 2,560).
     - minor
     - The goal belongs to the sign-off configuration of release 1.1 and joins it with the new
       RTL. The testbench already prints the figure (``cycles_per_set``), so it needs no change.
     - ``throughput`` figure; the goal in the release 1.1 sign-off configuration.
   * - T6
     - The look-ahead run's check that ``trk_ready`` falls could not fail, because ``trk_ready``
       falls after every transfer.
     - minor
     - The run counts only waits of a set's first transfer that the look-ahead bound explains,
       and one of them must be longer than 400 cycles.
     - ``lookahead``; ``+lookahead_behind`` fails (run 029).
   * - T7
     - Latency counts from a sample's acceptance, so a due sample that the block holds back
       hides the time it was held (sample 1,408 was held 77 cycles at 13.02 ns).
     - minor
     - Every line-rate run prints the longest hold of a due sample (``sample_hold_cycles``) and
       fails a hold longer than one sample period, except for the first sample after a reset,
       which may wait for its set's tracking and the configuration copy.
     - Every line-rate run; ``+tracking_pause`` fails (run 029).

Specification of the release 1.1 engine
---------------------------------------

The section of the specification on the engine of release 1.1 was reviewed by reading it from
three sides: ordinary operation, limits and resets, and budgets. Each side worked concrete cases
through it cycle by cycle and recomputed its figures. The specification was then fixed as
stated below, and every count, margin and wait that changed was taken again from ``make
schedule-model``. Where findings coincide they share a row, which says so. The last column
names the run, assertion or figure that was to hold each fix, and then what holds it on the
release 1.1 RTL, with its run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - Three findings on one case. After a core reset the solves of sets 0 and 1 stop after the
       forward solve and read no correlation, so an estimator that waits for the last
       correlation read of the solve of q - 2 never starts set 2. Factorization 2 and solve 2
       never run, ``trk_ready`` for set 5 stays low, the sample memories fill and no soft output
       leaves.
     - serious
     - The estimator keeps the release's rule (after the solve of q - 2 has finished) and the
       engine runs its passes in set order (V2), so no window rule waits on an event that sets 0
       and 1 lack. The window rules for the first sets are stated, and the model's timeline runs
       them from reset.
     - Every testbench run from reset reaching the soft outputs of set 0, and
       ``core_reset_odd`` in mid-traffic; the model's timeline from reset.
       Held on the release 1.1 RTL: every run of both builds reaches the soft outputs of set 0,
       ``core_reset_odd`` included (runs 032 and 046).
   * - V2
     - With the tracking of every set completing at sample 126 of its own set at 76.8 MHz, the
       factorization of p + 2 takes the engine just before the solve of p + 1 is ready, which
       waits 1,066 cycles: latency 10,249 against 10,240.
     - minor (outside the interface)
     - The case needs tracking later than the interface allows: sample 128s is accepted only
       after set s's tracking, so those samples would stall. At the latest phase allowed the
       model gives the same latencies, waits and throughput with the early estimator and with
       the factorization of q after the solve of q - 1. The second is adopted: it needs no new
       count, removes the cause of V1, V13 and V14 and leaves the estimate a whole solve of slack.
     - ``solve_wait`` at the latest tracking phase on both builds (latency 9,183 at 76.8 MHz);
       the model's figures for both orders and its count of held tracking transfers (none).
       Held on the release 1.1 RTL with the factorization of q after the solve of q - 1 (commit
       f736947): ``solve_wait`` at the latest tracking phase gives 9,492 cycles at 76.8 MHz and
       13,322 at 115.2 MHz (runs 032 and 046).
   * - V3
     - Three findings on one case. Jobs A and B of the pivot pair share the lane's one read port
       and issue context. When job A reads r[j] while job B still has earlier squares to issue,
       B's last square issues late, and the loop from the read of r[j] measures 16 cycles by
       hand and up to 19 in the model (the loop that ends with r[15]) against 14.
     - serious
     - The jobs run in program order (column jobs, A, B). On the read port a retiring job's
       capture goes first. Job A reads r[j] only once its last product has left the multiplier
       and job B has at most three earlier squares left. Every loop of both panels measures 13
       cycles, and the factorization keeps 1,146.
     - The engine's loop assertion, from job A's read of r[j], in every run; ``make
       schedule-model`` fails on a loop over 14.
       Held: the loop measures 13 cycles at most in every run of both builds; a copy in which job
       A reads r[j] without its hold fails the assertion (tests/faults, runs 031 and 032).
   * - V4
     - D4 gave g[15] to the lane that frees last from T3 while T5's row 15 runs on another lane,
       which reads g[15] from ``u_vector`` about 28 cycles before it is written and takes the
       word left by the previous solve. Every later value of the window is then wrong.
     - serious
     - D4 and D6 give lane l the outputs l + 8 and then l, so every value a step reads from
       ``u_vector`` was written by an earlier job of its own lane. The bias stream reads only
       once every earlier job of the lane has been written, with no written bits. No count
       changes.
     - The model's check that every such read has its writer on the reader's lane (none
       found); bit-exact soft outputs in every run.
       Held: every soft output of both builds is bit-exact (runs 032 and 046). The same-lane rule
       is not asserted in the RTL.
   * - V5
     - With per-part emit, lane b's part I can be taken between lane a's part I and part Q and
       overwrite the result path's one hold register, so lane a's output is paired wrong.
     - serious
     - No other lane's part I is taken while the register holds one. Pivot slots come only from
       the factorization, which has no dual results. In the solve a part I waits 63 times and
       no count changes.
     - An assertion in ``solve_engine`` that each part Q meets its own part I; the model's
       assertion; bit-exact runs.
       Held: the pairing assertion in ``solve_engine`` passes in every run and fails on a broken
       arbitration (run 031).
   * - V6
     - At the hand-over from Y wave 0 to wave 1 the loader could request word 3 of lane c's next
       column once row 15's last term had passed it, and row 15's in-place result lands over
       the loaded entry, so Y[p][15][8 + c] and everything after it is wrong.
     - serious
     - A lane's words for the next wave or panel are loaded only after the lane's last job has
       been written and its row copied and written back. No count changes.
     - The model's check of every lane load against pending in-place writes, copies and
       write-backs (none found); bit-exact runs.
       Held: bit-exact runs of both builds (runs 032 and 046). No RTL assertion checks the loads
       against pending writes.
   * - V7
     - Three findings on one case. A factorization leaves both broadcast halves valid (row 14
       writes 15 of 16 entries over S's row), with no stated generation, and T2 of the next solve
       or the precompute's terms could take such an entry as y.
     - serious
     - Every pass clears all 32 valid bits and starts at generation 0, the reset value, and
       the generation of every writing step is listed. In the factorization each give of a half
       clears it and toggles its bit, and the job of broadcast row n is taken only once row
       n - 2 has been given its half. No count changes.
     - The model's count of reads that one generation bit would pass against their exact label
       (none); bit-exact runs at line rate, with a never-idle source and from reset.
       Held: bit-exact at line rate, with a never-idle source and from reset, on both builds
       (runs 032 and 046). One mutant of the completeness check (bit 21 stuck at 1) survives, so
       the bench does not show the hazard that check closes (tb/README.rst).
   * - V8
     - A pass could take users of two sets: after 15 users at delay 127 in set s + 2, user 15 of
       set s + 3 at delay 0 is one sample later, so set s + 2 takes 453 cycles instead of 380,
       or with 7-bit wrap reads the wrong window. "Within 3 samples of the first one's" also
       allowed a spread of 6 (79 cycles).
     - serious
     - A pass serves one set. It takes the oldest ready user first, then in user order users
       with d_first <= d <= d_first + 3 on plain 7-bit delays. The queue is recounted (380 for
       15 users on one sample, 452 for 16).
     - Bit-exact runs (``workload``, ``solve_wait``). The queue part of ``solve_wait`` (run 030)
       drops every user from 127 to delays 0 to 3, with and without a skip, after sets of 16
       users at delay 127 while those sets are still queued, and checks every output bit for
       bit. No built despreader that mixes sets has been seen to fail it yet.
       Held on the release 1.1 RTL with passes of two users: the queue part is bit-exact, 13,325
       cycles at 115.2 MHz and 9,495 at 76.8 MHz (run 032); every pass takes the formula's count
       (run 037).
   * - V9
     - The pivot-slot mask puts an OR of seven offer bits and an AND ahead of the result path's
       arbitration, which met IHP timing with +0.28 ns, about two levels (0.6 ns) at the slow
       corner.
     - serious
     - Reservations are registered two cycles ahead, and each lane registers its request as its
       result valid AND NOT the OR of the others' reservations, so the arbitration keeps flops
       as its inputs. Per-part requests are registered the same way. 19 flops, 247 cells.
     - Sign-off setup at the slow corner on the result path; the loop assertion.
       Reservations are not built. Four assertions hold that lowest-first arbitration serves the
       pivot slots first, and a copy that takes the highest lane first fails them (run 032). The
       result path's slack: synthesis estimate +0.24 ns (run 032), trial layout in run 047. On
       the layout of run 052 no path of ``clk`` has less than +0.217 ns, the result path
       included.
   * - V10
     - The copier's rule and the chains of Y need 128 entry valid bits in the lanes, which the
       list of added state lacked; at 6.8 cells a flop they would use up the allowance.
     - none
     - Every lane of release 1.0.1 already has them (``vector_valid`` in ``mac_lane``), and the
       list holds only new state.
     - Sign-off ``size`` at the first synthesis.
       Held: 81,391 logic cells (run 032), within sign-off ``size``.
   * - V11
     - Three findings on one sum. The solve's steps add up to 1,053 cycles, not 1,054, and the
       estimator's start at cycle 798 rested on 1,054.
     - minor
     - The 1,054 holds the cycle in which the engine takes its next pass, and the table now has
       that row. The cycle 798 is gone with the early estimator (V2).
     - ``make schedule-model``; ``make schedule`` on the new RTL.
       ``make schedule`` on the release 1.1 RTL: solve 1,153 cycles (run 032).
   * - V12
     - Two findings on one case. The split bias's identity holds only for rounding with floor:
       with rounding half away from zero, z = 1 and s = 2^13 give 1 against 0. Random rows meet
       a tie about once in 16,384.
     - minor
     - The identity is tied to the model's rnd, which the number formats define, and
       ``make schedule-model`` adds 8,000 rows of directed ties of both signs (no difference).
     - ``make schedule-model``; ``saturation`` and ``stress`` bit-exact.
       The split bias is not built (specification, As built), so the identity is not used by the
       RTL; ``saturation`` and ``stress`` are bit-exact (run 032).
   * - V13
     - The interface said the early estimator and the solve never touch the same word. They
       do, and only the window rule orders the writes after the solve's last read.
     - minor
     - The early estimator is dropped (V2). The estimator writes a slot only after the solve that
       read it has finished, and the interface keeps release 1.0.1's rule.
     - Bit-exact runs at line rate.
       Held: bit-exact line-rate runs on both builds (runs 032 and 046).
   * - V14
     - Two findings on one case. At line rate the precompute's 16 reads of y followed each solve
       and went ahead of the output unit's reads, so the 89-cycle tail could grow by 16 cycles.
     - minor
     - In set order a factorization follows each solve, and it makes no request to ``u_vector``,
       so the tail stands.
     - Latency in ``workload`` and ``solve_wait`` at both clocks.
       No precompute is built, so the case does not arise; workload and solve-wait latencies of
       run 032 hold the tail.
   * - V15
     - Three users at delay 127 with reads aligned to even samples need 65 pairs, 77 cycles a
       pass and 385 for five.
     - minor
     - The reads are aligned to the first user's parity, and the held register keeps whichever
       sample of the pair comes first for a user of the other parity: 64 pairs, 76 cycles.
     - ``solve_wait`` latency at 76.8 MHz.
       Held: 1,059 passes of the two-user build take the formula's count (``make despread-
       passes``, specification).
   * - V16
     - Two findings on one point. The solve-wait pattern is not the worst: users at 126 or at
       123 and 124 beside users at 127 give queues of 430 and 440, and 16 users on one sample
       give 452, so the worst latency is 9,255 at 76.8 MHz and 13,085 at 115.2 MHz.
     - minor
     - The worst case now comes from a pattern search in the model, 16 users on one sample:
       9,255 (9.6%) and 13,085 (14.8%). No design change.
     - ``make schedule-model``; the queue part of ``solve_wait`` puts all 16 users on one
       sample at the latest tracking phase and holds the latency (14,331 against 15,360 on
       release 1.0.1's RTL at 8.68 ns, run 030).
       Release 1.1 RTL: queue part 13,325 cycles at 115.2 MHz and 9,495 at 76.8 MHz (run 032).
   * - V17
     - By the specification's figures the even solves of ``solve_wait`` wait 43 cycles, not 19.
       Also a chain of 2,295 cycles cannot avoid waits when queues range from 72 to 452 cycles:
       452 followed by 72 waits 115.
     - minor
     - The 19 stands: those even sets end their queue 96 cycles after their last sample (users
       at 121, 124 and 127 in turn), and 380 - 96 - 265 = 19. The condition for no wait is
       stated (a chain of at most 2,180), and waits are accepted because none raises the worst
       latency.
     - ``solve_wait``'s wait figures against the specification's (0 of 6, longest 19 cycles at
       76.8 MHz).
       Release 1.1 RTL at 76.8 MHz: 5 of 6 solves counted as waiting, up to 287 cycles, against
       the specification's 0 (19 cycles), because its chain is 2,351 cycles against the model's
       2,295; the latency stays within the limit (run 032).
   * - V18
     - T12 was derived as 16 links of 7 (112) but given 103. S's 272 issue cycles a lane hold
       only if the second pass reverses the lanes: lane 7 runs 24 jobs, 384 cycles.
     - minor
     - T12's first rows overlap D11's last outputs, and S's derivation gives the lane
       assignment, with lane 7 as binding as the write port. The counts are the model's and do
       not change.
     - ``make schedule`` on the new RTL.
       ``make schedule`` on the release 1.1 RTL: T12 102 (model 103), S 428 (model 439) (run
       032).
   * - V19
     - A ring write landing in the 256 cycles by which the estimator started earlier could apply
       to set q + 1 where release 1.0 applied it to set q.
     - none
     - The configuration is latched with each set at its last tracking transfer and every unit
       uses that copy (interface, tracking), so the estimator's start never decides it, and the
       early start is gone.
     - ``slips`` (mask changed for sets 3 to 6).
       Held: ``slips`` bit-exact on both builds (runs 032 and 046).
   * - V20
     - Two findings on the cell list. The window sequencer's 16 flops at 5.8 are 93 cells, not
       100, and 3% of the limit (2,450 cells) is out of reach with passes of two users and a
       sequencer at the low end of its estimate.
     - minor
     - The window sequencer adds nothing in set order. The cells are recounted (6,727, 0.9%
       under the limit), and the specification says that 3% is out of reach on this estimate
       and what would close it.
     - Sign-off ``size`` at the first synthesis.
       Release 1.1 RTL: 81,391 logic cells, 265 (0.3%) under the limit (run 032).
