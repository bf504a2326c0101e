Auburn-MUD detector: specification
===================================

The Auburn-MUD block is a linear MMSE multiuser detector for one 1.92 Mcps
asynchronous CDMA return carrier of 16 users. It takes complex samples at two
per chip, the users' code words and half-chip delays from the tracking loops,
and sends one soft symbol per user and symbol period to the decoder. Four
copies sit in the gateway demodulator, one per carrier, and the block is
hardened once as ``mud_top`` on IHP SG13G2 at 115.2 MHz. The same RTL is
synthesized for sky130 at 76.8 MHz as the reference, with only the memory and
clock-gate wrappers changed.

The ports, registers, transfers and resets are in the interface
specification (doc/interface.rst). This document gives what happens inside:
the data flow, the arithmetic that the reference model (model/mud_model.py)
defines bit for bit, the schedule and its cycle counts, and the sizes and
margins that follow from them.

Data flow
---------

Symbol s of user k occupies samples 128s + d_k to 128s + d_k + 127, where
d_k (0 to 127) is the user's delay in set s. The symbols of all 16 users with
the same index form set s. Because the users are asynchronous, symbol s of a
user overlaps symbols s - 1, s and s + 1 of every other user, and the
correlation matrix of the whole stream is block tridiagonal: R0[s] on the
diagonal (users of set s against users of set s) and the coupling C[s]
between set s - 1 (rows) and set s (columns).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - what it does
   * - ``sample_store``
     - accepts samples and writes them, by parity, into ``u_sample0`` and
       ``u_sample1`` (512 chips, 8 symbol periods)
   * - ``code_store``
     - accepts the 16 tracking transfers of a set, writes the codes into
       ``u_code`` (16 sets) and keeps delays, slips and the set's latched
       configuration in a four-set table of flops
   * - ``despreader``
     - forms the matched-filter outputs z[s] of each active user as soon as
       its last sample is written, one chip a cycle from both sample banks
   * - ``corr_estimator``
     - builds R0[s] and C[s] from codes and delays by XOR and population
       count, one entry of each a cycle, and adds the noise loading
   * - ``solve_engine``
     - factorizes the block system set by set (Y[s], S and its Cholesky
       factor L[s]) ahead of the samples, then solves over a three-set
       window and refines the estimate of set s - 2
   * - ``soft_output``
     - sends the 16 soft symbols of a set in user order
   * - ``window_sequencer``
     - counts the sets that each unit has finished and gives each unit its
       permission to start the next; keeps the status counters and flags
   * - ``ring_slave``, ``config_crossing``
     - ring frames and registers on ``ring_clk``; the configuration copy into
       ``clk`` and the status copy back

The detector solves (R + sigma^2 I) x = z over the stream with a streaming
block Cholesky factorization. Set p contributes

- Y[p] = (L[p-1]^-1 C[p])^T, the off-diagonal block of the factor,
- S = R0[p] - Y[p] Y[p]^T, the Schur complement,
- S = L[p] L[p]^T, the diagonal block,

and the forward solve y[p] = L[p]^-1 (z[p] - Y[p] y[p-1]). The backward solve
runs over the last three sets only: x[p] = L[p]^-T y[p],
x[p-1] = L[p-1]^-T (y[p-1] - Y[p]^T x[p]) and
x[p-2] = L[p-2]^-T (y[p-2] - Y[p-1]^T x[p-1]). One refinement pass then takes
the residual of set p - 2 against the exact correlations,
r = z[p-2] - C[p-1] x[p-1] - R0[p-2] x[p-2] - C[p-2]^T xhat[p-3], and adds the
correction L[p-2]^-T L[p-2]^-1 r to x[p-2]. The result xhat[p-2] leaves as set
p - 2's soft symbols, so the decision delay is two sets.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - note
   * - samples
     - 12-bit signed integers
     -
   * - matched-filter sum z (raw)
     - 20-bit signed, stored in 24 bits
     - exact sum of 128 samples with code signs
   * - R0, C, Y, S, L
     - Q14, 16-bit signed
     - 1.0 is the energy of one symbol (128 samples), so rho is shifted left by 7
   * - reciprocal pivot r
     - Q12, 16-bit, positive
     - stored on the diagonal of the factor in place of L[i][i]
   * - y, x, xhat, soft symbols
     - Q4, 16-bit signed
     - 1.0 is one sample unit of amplitude; z enters the solve as sat16(rnd(z, 3))
   * - residual r, correction
     - Q8; the first two partial residuals are 24-bit
     -
   * - noise loading sigma^2
     - Q14, 16-bit unsigned
     - added once, to the diagonal of R0

Here rnd(v, n) = floor((v + 2^(n-1)) / 2^n) and sat16 clamps to
[-32768, 32767]. Every stored value is one exact integer dot product (the
accumulator is 40 bits, and 16 products of 16 x 16 bits need 35), then one
rounding and saturation, and, for the factor and the triangular solves, one
multiplication by the reciprocal pivot with a second rounding:

- off-diagonal factor entries and triangular solves:
  t = sat16(rnd(b * 2^14 - sum, 14)), then v = sat16(rnd(t * r_i, 12)),
- S and the dense vector steps: v = sat16(rnd(b * 2^14 - sum, 14)),
- residual terms: r1 = sat24(rnd(z * 2^11 - C[p-1] x[p-1], 10)),
  r2 = sat24(rnd(r1 * 2^10 - R0[p-2] x[p-2], 10)),
  r = sat16(rnd(r2 * 2^10 - C[p-2]^T xhat[p-3], 10)),
- final estimate: xhat = sat16(x[p-2] + rnd(d, 4)), where d is the Q8 correction.

The order of the products inside a sum does not matter, because the sum is
exact. The order of the steps and the place of each rounding are part of the
definition and are those of the model.

Correlations
------------

For two symbols with codes a and b that start at samples x and y,
rho = sum over n in the overlap of [x, x+127] and [y, y+127] of
sign_a((n - x) / 2) * sign_b((n - y) / 2), where sign is +1 for a code bit 0.
R0[s](j, k) = 128 rho(j at d_j, k at d_k) for j != k when both users are
active in set s, and 0 otherwise. The diagonal is min(16384 + sigma^2, 32767)
for every user, active or not, and the flag ``NOISE_SAT`` is set when it clips.
C[s](j, k) = 128 rho(j at d'_j - 128, k at d_k), where d'_j is user j's delay in
set s - 1, when j is active in s - 1 and k in s. The first set after a core
reset has C = 0. An inactive user thus has a unit row and column (times the
loading) and a zero matched-filter output, so its estimate is exactly zero and
it couples to no other user.

Reciprocal square root
----------------------

The pivot d (Q14) is first clamped to the floor of 264 (1/62; the flag
``PIVOT_FLOOR`` records a clamp). It is normalized by an even left shift 2e
(e = 0 to 3) into m in [8192, 32767], and the seed g = round(2^19 / sqrt(i*128
+ 64)) is read from a 192-entry table at i = m >> 7. One Newton step follows:
q = rnd(g^2, 9), p = rnd(m q, 13), g' = rnd(g (3 * 2^16 - p), 17), and
r = min(g' << e, 32767). The result is within a relative error of 2 x 10^-4 of
1/sqrt(d) over the whole range. The floor keeps r below 2^15, and with a pivot
of at least 1/62 no entry of L can exceed 8 in a well-loaded system.

Solve engine
------------

The engine has eight multiply-accumulate lanes (``LANES``), a 32-entry operand
file with one write port and one read port per lane, the pivot unit and a
shared result path. Each lane holds a 16-entry vector and two 40-bit
accumulators, multiplies in two stages (partial products on the two bytes of
the second operand, then the final add) and accumulates in a third, so the
feedback add is one cycle. A lane runs a job, which is a dot product of up to
16 terms for one or both accumulators, with its first operand from its own
vector and its second from the operand file (or from its own vector, for
squares). Both stores carry a valid bit per entry, and a lane waits on a term
whose operand is not valid yet. The sequencer therefore only loads operands
and starts jobs; the data dependencies of the triangular recurrences are
enforced by the valid bits and need no fixed schedule.

The result path takes one lane result a cycle, lowest lane first: stage one
adds the bias (the right-hand side) and rounds and saturates, stage two
multiplies by the reciprocal pivot, and stage three rounds again and writes
the value to the operand file, to a lane's vector or to memory.

Two operating forms are used. In a column step (Y and S) each lane owns one
column, with the column's vector in the lane, and the rows of the other
operand are broadcast through the operand file, one half filled while the
other is read. In a row step (the Cholesky and every solve) each lane owns an
output row, holds that row of the matrix in its vector, and reads the
right-hand side vectors (I in entries 0 to 15, Q in 16 to 31) from the operand
file. In a triangular solve each result is written back into the operand file
in place, where the next rows wait for it.

The Cholesky runs in panels of eight rows held in the lanes. For each column
j the row j of the factor is broadcast (from memory for a finished row, or
copied from its lane's vector), every lane below computes its entry, and the
lane of row j + 1 also completes its own diagonal. At the end of a panel each
row is written back with its columns of L above the diagonal, so that backward
solves read rows. The factor region of a set then holds L below the diagonal,
the reciprocal pivots on it and L^T above it.

Pivot loop
----------

The pivot loop runs 16 times in series per set. It is counted from the cycle
in which the lane of row j + 1 reads r[j] from the operand file (the scale
read of its pair job) to the first cycle in which a read of the operand file
can see r[j + 1], and it must not exceed 14 cycles. Cycle by cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - the lane of row j + 1 reads r[j] from the operand file (its products for column j are done)
   * - 1
     - its entry enters the result path: bias, rounding and saturation
   * - 2, 3
     - column scale by r[j], rounding; L[j+1][j] is written into the lane's vector at the end of 3
   * - 4 to 7
     - the lane squares L[j+1][j] and adds it to the diagonal accumulator (read, two multiply stages, accumulate)
   * - 8
     - the diagonal leaves through the result path's first stage
   * - 9
     - pivot unit: floor, normalization and seed
   * - 10, 11
     - seed squared, error term
   * - 12
     - Newton product and shift; r[j+1] is written into the operand file and the lane of row j + 1 at the end of the cycle
   * - 13
     - the first cycle in which r[j+1] can be read

This gives 13 cycles. Where the lane still has the last square of its
diagonal in its multiply pipeline at cycle 0, the entry waits one cycle before
it enters the result path, so every pivot but the first one of a set measures
14 cycles.

The pivot can only be written straight into the operand file when the half
that broadcasts row j + 1 is already open to that row. A half opens in the
preparation of its column, once no lane still reads the half and the copier
is not filling it. The copier may meanwhile fill the other half. Had the
preparation also waited for a copier busy on the other half, pivot 1 would
arrive while the copier still broadcasts row 0, miss its half, and reach the
operand file only as the last entry of the copy of row 1, 33 cycles after the
read of r[0]. The last row of a panel is not broadcast in that panel, so its
loop ends when r[j+1] is written into its lane.

An RTL assertion in ``solve_engine`` measures this loop in every simulation
and fails when it exceeds 14 cycles. It prints each new longest loop. The
spacing of pivots is longer than the loop wherever the lane of row j + 1 has
not finished its products for column j when r[j] is written (the last columns
of a panel, 20 to 24 cycles), and between pivots 1 and 2, whose jobs wait for
the copy of row 1. Those waits come before the read of r[j] and lie outside
the loop.

Schedule and cycle counts
-------------------------

The estimator starts set s as soon as its tracking transfers are complete, and
the engine factorizes it as soon as the estimate is in, so the factorization
runs ahead of the samples. The solve of set p starts when the last user of set
p has been despread. The figures below are from run 026, which ran the
top-level testbench on the release RTL with a probe inside the engine and the
estimator (``make schedule``). Every set after the first two takes the same
number of engine cycles in the throughput, workload and solve-wait runs:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - Y[p]: two passes of eight columns, 16 chained rows each
     - 641
   * - S: two passes, 24 broadcast rows of 16 entries
     - 603
   * - Cholesky: two panels
     - 699
   * - factorization total
     - 1,943
   * - forward solve, with the load of y[p-1] and z - Y y[p-1]
     - 290
   * - backward solves over three sets and the Y^T products
     - 636
   * - residual terms, correction and final estimate
     - 661
   * - solve total
     - 1,587
   * - engine total per set
     - 3,530
   * - estimate (in parallel with the engine)
     - 295 to 300

Inside the solve, each of the six triangular solves takes 134 cycles
(16 rows, one every 8 cycles, since a row's result must pass the result path
and be written back before the next row can read it), each of the six dense
steps 117 and each of the two loads 37 to 39. The engine alone therefore
needs 3,530 of the 3,840 cycles of a set period, which leaves 8%. The throughput run, whose source is never idle, measures
3,532 cycles a set in the same run.

The sky130 reference runs the same cycles at 76.8 MHz, where a set period is
only 2,560 cycles (40 cycles a chip, 20 a sample). The engine's 3,530 cycles
exceed it by 38%, so a sky130 build of this RTL does not keep up with a 1.92
Mcps carrier. It sustains 2,560 / 3,532 = 72% of the symbol rate, and the
samples back up into ``smp_ready``. Run 023 drives the reference at its own
line rate. There the workload's latency grows to 18,478 cycles against its
limit of 10,240, and eight of the twelve testbench runs fail on latency.
Closing this is an architecture change of the engine, planned as the next
release with a design review of its own, and the RTL is left as it is.

Latency is counted per user from the symbol's own last sample. The worst user
has delay 0 while another user of set s + 2 has delay 127: set s + 2 is then
complete 383 samples (11,490 cycles at 30 cycles a sample) after the first
user's last sample of set s. The despreading of the last user (72 cycles), the
solve (1,587 cycles) and 16 output transfers follow, which gives about
13,200 cycles. The workload run measures 13,238 (run 023).

Two things can add to this. Users whose last samples coincide are despread one
after another, 64 chips each, so a set whose users mostly share the largest
delay starts its solve up to about 1,000 cycles later. The solve of set s + 2
can also find the engine in the factorization of set s + 3, which it must wait
for. That factorization needs the tracking of set s + 3, which the interface
requires before the first sample of s + 3, 3,852 cycles before the solve of
s + 2 can start at the earliest, while the estimate and the factorization take
about 2,200. At line rate it can therefore only still be running when the solve
of set s + 1 ended late, and the wait is then about 1,000 cycles, not a whole
factorization. The solve-wait run of the testbench builds that case (odd sets
with 15 users at delay 127) and measures 14,246 cycles, with five solves that
waited by up to 998 cycles (run 023). A wait for a whole factorization (about 15,100
cycles) was not reached by any run. The testbench takes the line rate from the
clock period (one sample every 260.42 ns, so 30 cycles at 8.68 ns and 20 at
13.02 ns) and holds every run to four symbol periods, 512 samples: 15,360
cycles at 115.2 MHz and 10,240 at 76.8 MHz. The sign-off goals hold both the
workload's figure and the worst over all runs.

Memories and slot rotation
--------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - slots
   * - ``u_sample0``, ``u_sample1``
     - (n >> 1) mod 512, even and odd samples
     - 1,024 samples
   * - ``u_code``
     - {set mod 16, user}
     - 16 sets
   * - ``u_corr0``, ``u_corr1``
     - bank = set mod 2; {set bit 1, region (R0, C), row, word}
     - sets p - 2 to p + 1
   * - ``u_factor0``, ``u_factor1``
     - bank = set mod 2; {set bit 1, region (L, Y), row, word}
     - sets p - 2 to p + 1
   * - ``u_vector``
     - {kind (z, y, xhat, scratch), set mod 4, user}
     - four sets of each; the last scratch page holds each set's erasure
       status word (3 bits a user) for eight sets

Four 16-bit entries make a 64-bit word, entry c of a row in word c >> 2. The
interlocks that keep the slots apart are counts of finished sets compared in
the window sequencer:

.. list-table::
   :header-rows: 1

   * - unit
     - may start set q when
   * - code store
     - the despreader has finished q - 4 and the estimator q - 3
   * - estimator
     - the tracking of q is complete and the solve of q - 2 has finished
   * - despreader
     - the tracking of q is complete and the solve of q - 2 has finished
   * - engine, factorization
     - the estimate of q is in and the solve of q - 2 has finished
   * - engine, solve
     - the factorization and despreading of q are done and the output unit has sent set q - 6
   * - output unit
     - the solve of q + 2 has finished
   * - sample store
     - the tracking of the sample's set is complete and the sample does not
       overwrite one of the oldest set that is not yet despread

The solve of set p is the last reader of set p - 2's R0 and C, of the factor
of set p - 2 and of z[p-2]; the next writer of those slots is set p + 2, which
the rules above hold until that solve has finished. The status word of set s
is written when the despreader starts the set and read by the output unit
after the solve of s + 2; with eight slots, the despreader of set s + 8 (which
waits for the solve of s + 6) can never overwrite it first.

Resets, start-up and history
----------------------------

After a core reset every set count is zero, the engine has no history, and the
first sets are solved with zero history: set 0 has Y = 0 and C = 0, the solve
of set 0 and 1 stops after the forward solve, and the solve of set 2 refines
with xhat[-1] = 0. No soft symbol leaves before set 0. A ring reset alone does
not touch the core. The reset behaviour seen at the ports is in the interface
specification.

Slips and erasures
------------------

A slipped user (skip or extra) and a user disabled by the mask or by the set's
enable bit are inactive for that set, as the correlation rules above give. Its
soft symbol leaves as zero with ``soft_erasure`` and the reported slip, and the
decoder uses ``soft_slip`` to keep its symbol count. An extra symbol erases
both symbols of the set and takes one tracking transfer. Every slip increments
``SLIP_COUNT``.

Error flags
-----------

Saturation anywhere in the factorization (Y, S, the pivots' dot products, L)
sets ``FACTOR_SAT``; saturation of z, a vector, a residual or the final sum
sets ``SOLVE_SAT``. A clamped pivot sets ``PIVOT_FLOOR``. Because the noise
loading, L and the pivots are bounded, an ill-conditioned set degrades only its
own window: the recurrence carries Y[p+1], which is bounded by the same
saturation, and no value grows without limit into later sets.

In fact the factorization never comes near its saturation, so ``FACTOR_SAT``
is not set by any input. R0 and C are correlations of the symbols' waveforms,
each of energy 1.0, and the loading adds to the diagonal only, so the block
system is a Gram matrix plus a nonnegative diagonal. We can give each symbol's
loading a coordinate of its own. An entry of Y, or of L below the diagonal, is
then the inner product of one symbol's waveform (less its projection on
earlier sets, which only shortens it) with a unit vector, the part of an
earlier symbol that is independent of the symbols before it. The later
symbol's loading coordinate is orthogonal to that vector, so the entry lies
between -1.0 and 1.0, however small the pivot. For the same reason the
off-diagonal entries of S lie between -1.0 and 1.0. The diagonal of S and
every pivot are at most the diagonal of R0, 32,767, and in exact arithmetic
not below 0. The partial sums before the scale by r are an entry times the
root of a pivot, at most 1.42. The pivot floor only raises a pivot, which
makes the entries after it smaller. Saturation needs 2.0 for Y and L, so the
rounding of the steps would have to add about 16,000 units of the last place.
Over the cases in tests/cases the largest entry of L is 16,262 and of Y 9,094
(0.99 and 0.56).

The conversion of z cannot clip either. The sum of 128 samples lies between
-262,144 and 262,016, which rnd(z, 3) maps to -32,768 and 32,752.
``SOLVE_SAT`` can still come from the triangular and dense steps, the residual
terms and the final sum. Only steps that run set it, so the backward steps that
sets 0 and 1 skip set no flag.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - memory read latency
     - 2 cycles at every wrapper
     - the IHP 512x32 read takes about 6.6 ns at the slow corner, so the data is registered at the macro
   * - operand file
     - 32 entries
     - two 16-entry halves (broadcast rows) or the I and Q vectors
   * - lanes
     - 8
     - 3,530 engine cycles a set (run 023); with fewer lanes the column and dense steps slow down in proportion
   * - code look-ahead
     - three sets at line rate
     - the four-set delay table, less the set being despread

Engine of release 1.1
---------------------

Release 1.1 changes the engine so that one RTL keeps a 1.92 Mcps carrier on both kits. At
76.8 MHz a set period is 2,560 cycles and a sample 20 cycles, while the engine above needs
3,530 cycles a set. This section specifies the new engine. The sections above still describe
release 1.0.1, and every figure below comes from the schedule model (``model/engine_schedule.py``,
printed by ``make schedule-model``), except under As built at the end, which gives what the RTL
has and what ``make schedule`` measures.

What stays is everything that the soft outputs depend on. The reference model, its arithmetic,
the order of its steps and every rounding point are unchanged, so every soft output is bit-exact
to release 1.0's, and no case in tests/cases changes. The eight SRAM macros keep their sizes and
ports, the operand file keeps 32 words with one write port and one read port per lane, the
lanes keep their multiplier, their two 40-bit accumulators and their one-cycle accumulate add,
and ``LANES`` stays 8. The pivot loop keeps its 14-cycle limit.

The lanes of release 1.0.1 issue a product in only 31% of their cycles in the factorization and
36% in the solve. Three things hold them back. A lane takes its next job only after the last
one has drained its pipeline and left through the result path, and most steps are chains in
which the next job needs the last result. The operand file's single write port carries every
broadcast entry, and the Cholesky broadcasts 16 entries a column where it needs j + 1. The
steps run one after another behind barriers, with one memory access a cycle for the whole
engine. The means below remove these limits without adding operand words, accumulators or
memory ports.

Means
~~~~~

**Two jobs in a lane.** A lane holds a second job, which has issued all its products and only
waits for its scale capture and for the result path, on its own accumulator. Meanwhile the next
job issues on the other accumulator. For this, the jobs of Y, S and the Cholesky capture their
bias at job start, so the retiring job only captures its scale. In a chain such as a column of
Y, row r + 1 issues its first r terms while row r retires, and only its last term waits for row
r's result. A dual job (both accumulators, the solve's I and Q) still has the lane alone. This
is the form of interleaved chains that fits two accumulators. Two issuing jobs in a lane were
not chosen, because they need a second issue context in every lane, while the factorization's
chains are bound by their links and by the write port rather than by issue slots.

**Per-part emit.** Part I of a dual result leaves the lane as soon as its own products are out of
the multiplier, without waiting for part Q's last product. This shortens the link of a
triangular solve from 8 to 7 cycles (below).

**A vector-memory port of its own.** The engine's accesses to ``u_vector`` (biases, addends,
loads of vectors into the operand file, results) are issued beside its reads of the factor and
correlation memories, not in turn with them. Both still go through the arbiters in which the
engine is first. This is a second request stream of the engine, not a second port of a macro.

**Overlapped steps.** The sequencer is rewritten as a set of streams, each in program order: one
per lane for its jobs, one per lane for the rows it loads into its vector, one for the column
loads of the dense steps, one for the biases and addends, one for the loads into the operand
file and one for broadcast rows. A stream goes ahead as soon as its data allow. Dense steps are
thereby packed across all lanes: each lane takes its two outputs of the next dense step when the
triangular solve before frees it, and the dense products trail the triangular solve's results.
The backward solves after a forward solve take their right-hand side from the operand file in
place, where the forward solve left it. Which values a job may read is settled by valid bits and
generation bits (section on hazards), not by barriers.

**The factorization.** Y results are gathered into the factor memory as they come, so Y has no
write-back phase. S is computed and stored as its lower triangle, and its pass over columns 8 to
15, whose Y columns are already in the lanes after the second Y wave, runs first. In the
Cholesky, lane i holds row i of S. The job of column j in lane i takes its bias S[i][j] from its
own vector and writes L[i][j] there in place, so no bias is broadcast. The broadcast of row j
carries only L[j][0] to L[j][j-1] and r[j], j + 1 writes instead of 17. The pivot pair becomes two
single-accumulator jobs in the lane of row j + 1: job A makes L[j+1][j] and job B sums the
squares of the row, its last square waiting for A's result. Their order and their use of the
lane's read port are given with the hazards below. The copier broadcasts row j from
lane j entry by entry as the entries become final. An entry still holding S[j][e] is valid as
well, so the copier takes entry e only when the lane's issuing job is past column e (its
column is held in the job's tag) or has taken its bias, and the bias capture clears the entry's
valid bit. Each row of the factor is written back as soon as it and its transposed entries are
final.

**Split bias of the forward solve.** The release computes b = z[p] - Y[p] y[p-1] as the dense step
b = sat16(rnd(z * 2^14 - s, 14)), where s is the exact sum of the products and z the Q4 value
sat16(rnd(z_raw, 3)). Because z * 2^14 is a multiple of 2^14, rnd(z * 2^14 - s, 14) equals
z + rnd(-s, 14) exactly, so b = sat16(z + t) with t = rnd(-s, 14). This holds for the model's
rounding, rnd(v, n) = floor((v + 2^(n-1)) / 2^n), which sends every tie upward. It would not
hold for rounding half away from zero: with z = 1 and s = 2^13 the dense step gives 1, while
z + t would give 1 - 1 = 0. We compute t for set p in a pass of its own (the precompute) after
the factorization of set p. The sum s is at most 2^34 in magnitude and t at most 2^20, so t
fits a 24-bit field of a vector word without clamping. It is stored in the y page of set p + 1
(``u_vector`` kind y, slot (p + 1) mod 4), which is free from the end of the solve of p - 1,
whose step h is the last reader of y[p-3], until the solve of p + 1 writes y[p+1] there. The forward solve reads z and t for each row and
adds them in the return path, in a register stage of its own, before the lane's bias register.
``SOLVE_SAT`` is set when sat16(z + t) clips, which is exactly when the release's dense step
clipped. ``make schedule-model`` checks the identity against the dense step of
``model/mud_model.py`` on 32,000 rows with extreme values and 8,000 rows whose sum is a tie
(s = 2^13 mod 2^14, of both signs), and finds no difference.

**Passes in set order.** The engine runs its passes in one fixed order: the factorization, the
precompute and the solve of set q, then those of set q + 1. A factorization therefore starts only
after the solve of the set before it, at every rate. With a source that is never idle this is the
order the release already takes. At line rate it puts the factorization of p + 1 and the
precompute of p + 1 between the solves of p and p + 1, so the chain between two solves is
1,054 + 1,146 + 95 = 2,295 cycles. The estimator keeps the release's rule (it starts set q after
the solve of q - 2), and the estimate of p + 1 is then due only after the solve of p, which leaves
it a whole solve of slack. The engine never chooses between passes, and the window sequencer
needs no new count.

**Despreader passes of up to three users.** Users queue in the despreader only when their last
samples come less than one despreading time apart, so they read nearly the same samples. One
pass then serves up to three ready users of one set, with one code register and one pair of sums
per user, over the union of their windows. The despreader works on one set at a time, as in the
release, and a user is ready when its last sample of that set has been written. A pass takes
first the ready user with the smallest delay (the oldest last sample), the lower user index
first among equal delays, and then, in user order, up to two more ready users whose delays
d satisfy d_first <= d <= d_first + 3. Delays are compared as the plain 7-bit values of the set's
tracking transfers, without wrap, so every user of a pass reads its window from the same set
base (sample 128q + d), and a pass never holds users of two sets or one user twice. The reads of
both sample memories are aligned to the parity of d_first: a pass reads the pairs (E[k], O[k])
when d_first is even and (O[k], E[k+1]) when it is odd. A user whose delay has the other
parity needs the first sample of each pair together with the second sample of the pair before,
so the one held register keeps the first sample of the pair for one cycle, odd or even as the
alignment gives, and both memories are still read once a cycle by their one read port. Each
user's sum stays exact, and its write to the vector memory is its own.

**Pass size, as built.** The despreader's first synthesis came out well above the estimate in
the table of added state: 4,646 logic cells alone with passes of three users and 3,846 with
two, against 1,962 for the release's despreader (run 037). Most of the difference is the pass
selection, which is registered in five steps, and the registered pair sums. In the block,
passes of three add 2,922 cells and passes of two 2,362. The block with the new engine has
78,783 logic cells (run 031), so passes of three would give 81,705, over the limit of 81,656,
and passes of two give 81,145. We therefore build passes of two users (``PASS_USERS`` = 2). In
the model this raises the worst latency at 76.8 MHz from 9,255 to 9,395 cycles (8.3% under
10,240). On this build ``make despread-passes`` times 1,059 passes of five runs at 8.68 ns, and
every one takes the formula's count (one user 72 cycles, two users 74 to 76).

Not chosen:

- An early start of the estimator, at the solve's last read of the correlation slot it
  overwrites, with the factorization of p + 2 after the solve of p. At the latest tracking phase
  that the interface allows it gives the same latencies, waits and throughput as the set order
  (``make schedule-model``), because the estimate is never late there. It needs two more counts
  in the window sequencer, a release event that the solves of sets 0 and 1 never make (they read
  no correlation), and it lets estimator writes meet a running solve at the correlation arbiters.
- A bypass of result-path writes to the lanes' reads in the same cycle saves 97 cycles a set
  (``make schedule-model``), but it lies on the result path, which met timing at IHP with
  +0.28 ns (run 018), and would add a forwarding hazard across generations.
- Two sets at once needs a second operand file and two more accumulators a lane (design
  review, plan of release 1.1, row E4).
- Fewer lanes. A dense step has 16 outputs of 32 products (I and Q) each. With 8 lanes that is
  64 issue cycles a lane, with 6 lanes 96, which adds about 190 cycles over the five dense steps
  and the precompute, and Y needs three waves instead of two. The set would exceed 2,432 cycles,
  so ``LANES`` stays 8.

Cycle counts
~~~~~~~~~~~~

The cycle counts below follow from the mechanics that the release already has: a lane issues
one term (or one part of a dual term) a cycle, products pass a read, a partial-product and a
final-add stage before the accumulate, the result path takes one result a cycle, and a value
that the result path takes in cycle t is written at the end of t + 2 and can be read at t + 3.

The factorization of a set takes 1,146 cycles:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - part
     - cycles
     - derivation
   * - Y[p], two waves of 8 columns
     - 420
     - Each wave loads its 8 columns (32 reads, 37 cycles) and then runs 16 chained rows. Rows 0
       to 7 are paced by the result path, which must take 8 results a row (one per lane), and by
       the link of the chain, 8 to 11 cycles a row. Rows 8 to 15 are paced by the broadcast of
       row r of L[p-1] (r + 1 writes) and by the r products of each lane, r + 1 cycles a row.
       That is about 206 cycles a wave, and wave 1 loads each group of four lanes once their wave-0 chains have written their last results.
   * - S, lower triangle
     - 439
     - 24 broadcast rows of 16 entries (16 rows for the pass over columns 8 to 15, 8 for columns 0
       to 7) are 384 writes on the operand file's one write port. Lane l takes columns 8 + l and
       l, so it runs 10 + 2l of the 136 jobs of 16 products, and lane 7 needs 384 issue cycles,
       as many as the write port. Both bind. The rest is the pass's start and the hand-overs of
       the copier.
   * - Cholesky, after the end of S
     - 287
     - Pivot 0 is formed while S still runs, and pivot 1 follows 123 cycles later, once S has
       finished row 1 and it has been loaded into its lane. In the first panel the pivots then follow 20, 15 and 13 cycles apart, the
       last ones at the pivot loop. The second panel takes rows 0 to 7 from memory (a chain like Y
       of about 88 cycles, pivot 8 92 cycles after pivot 7), then its pivots follow 13 to 19
       cycles apart, the later ones bound by the pair lane's column jobs, job A's products and job
       B's squares. The write-back of the last rows adds about 40 cycles.

The lanes issue in 52% of their cycles, and the operand file's write port is busy in 804 of the
1,146 cycles.

The solve takes 1,054 cycles, the last of which is the cycle in which the engine takes its next
pass. A triangular solve is a chain of 16 rows on the lanes in turn, and
its link is 7 cycles: the row's part I is taken in cycle t, written into the operand file at the
end of t + 2, the next row issues its I term on it in t + 3 and its Q term in t + 4, and with
per-part emit its part I is out of the multiplier and taken in t + 7. Sixteen rows take 112
cycles. A dense step puts two dual jobs of 16 terms on each lane, 64 issue cycles, and trails the
step before, so it adds 74 cycles after that step's end. The figures give what each step adds
after the end of the step before (steps are named as in the model):

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 38

   * - step
     - computes
     - cycles
     - derivation
   * - T2
     - forward y[p], bias sat16(z + t)
     - 119
     - 16 links of 7, and the first row's loads and its two bias reads
   * - T3
     - backward x[p], bias y[p] from the operand file
     - 112
     - 16 links of 7
   * - D4
     - g = y[p-1] - Y[p]^T x[p]
     - 74
     - 64 issue cycles a lane, trailing T3
   * - T5
     - backward x[p-1]
     - 107
     - 16 links of 7, its first rows overlapping D4, each row's bias read after its own lane's
       D4 output
   * - D6
     - h = y[p-2] - Y[p-1]^T x[p-1]
     - 74
     - as D4
   * - D7
     - r1 = sat24(rnd(z[p-2] * 2^11 - C[p-1] x[p-1], 10))
     - 74
     - as D4, on the same x[p-1]
   * - T8
     - backward x[p-2]
     - 107
     - its first write waits until D6 and D7 have read x[p-1]
   * - D9
     - r2 = sat24(rnd(r1 * 2^10 - R0[p-2] x[p-2], 10))
     - 74
     - as D4
   * - D11
     - load of xhat[p-3], r = sat16(rnd(r2 * 2^10 - C[p-2]^T xhat[p-3], 10))
     - 92
     - 32 operand writes of the load after D9's reads, then the products
   * - T12
     - correction, forward
     - 103
     - 16 links of 7, its first rows overlapping the last outputs of D11
   * - T13
     - correction, backward, and xhat[p-2] = sat16(x[p-2] + rnd(d, 4))
     - 117
     - 16 links of 7 and the addend reads of x[p-2]
   * - end
     - the engine takes its next pass
     - 1
     -

The solves of sets 0 and 1 stop after the forward solve (120 cycles with the end cycle). The
precompute of t takes
95 cycles: 16 reads load y[p-1] into the operand file, and two dual jobs of 16 terms a lane form
t. The estimate keeps its 295 to 300 cycles. A despreader pass of n users takes
70 + 2n + ceil((d_max - d_min) / 2) cycles: the selection, n code reads, three cycles until the
last code returns, 64 chips and the spread of the windows, two pipeline cycles and n writes. One
user takes 72 cycles, as in the release, and three users of equal delay 76. For example three
users at delay 127 read the pairs (O[63], E[64]) to (O[127], E[128]), 64 pairs, in 76 cycles,
where reads aligned to even samples would need 65.

The contribution of each means, added one at a time, from ``make schedule-model``:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - configuration
     - factorization
     - solve
     - precompute
     - a set
   * - release program order, steps in series, release lane
     - 1,435
     - 1,570
     -
     - 3,005
   * - steps overlapped where their data allow
     - 1,435
     - 1,360
     -
     - 2,795
   * - two jobs a lane, bias at job start
     - 1,146
     - 1,360
     -
     - 2,506
   * - per-part emit
     - 1,146
     - 1,270
     -
     - 2,416
   * - vector-memory port of its own
     - 1,146
     - 1,134
     -
     - 2,280
   * - split bias of the forward solve (chosen engine)
     - 1,146
     - 1,054
     - 95
     - 2,295
   * - chosen, without per-part emit
     - 1,146
     - 1,147
     - 97
     - 2,390
   * - chosen, without the vector-memory port
     - 1,146
     - 1,170
     - 122
     - 2,438

The first row already includes the new factorization program (lower-triangle S, short Cholesky
broadcasts, Y gathered), which alone saves 508 cycles of the factorization.

Budgets
~~~~~~~

With a source that is never idle, the engine runs factorization, precompute and solve of each set
back to back: 1,146 + 95 + 1,054 = 2,295 cycles a set at either clock, 137 cycles (5.6%) under
the target of 2,432. At line rate the passes keep the same order, and the solve of p, the
factorization of p + 1 and the precompute of p + 1 take the same 2,295 cycles before the solve
of p + 1 can start, 265 cycles under the period of 2,560. The estimate of p + 1 is not on this
chain, since it starts after the solve of p - 1. At 115.2 MHz (3,840 cycles a set) the chain
leaves 1,545 cycles.

The latency of a set depends on how long the despreader's queue of its last users is. With passes
of up to three users the longest queue comes with all 16 users of set s + 2 on the same last
sample: five passes of three and one of one, 5 x 76 + 72 = 452 cycles after that sample. A
search of the model over every sequence of four sets built from a few extreme sets (all users at
delay 127, all at 0, one early user, users at 123, 124 and 126 beside the rest at 127, and the
workload's set) finds no longer queue and no worse latency. The worst case at 76.8 MHz is then a
user at delay 0 in set s and all 16 users at delay 127 in set s + 2, so one user moves from 0 to
127 within two sets, as in the solve-wait run. Set s + 2 is complete 383 samples after that
user's last sample (7,660 cycles), and 7,660 + 452 + 1,054 + 89 = 9,255 cycles, 985 cycles
(9.6%) under the limit of 10,240. At 115.2 MHz the same case gives 11,490 + 452 + 1,054 + 89 =
13,085 against 15,360 (14.8%). With passes of two users the case gives 9,395 (8.3%), and with
one user a pass 9,955 (2.8%).

A solve waits for the engine when the chain is longer than the time between the ends of two
queues, which is the period plus the difference of the two queues. The queue after a set's last
sample ranges from 72 to 452 cycles, so no solve waits only if the chain is at most
2,560 - (452 - 72) = 2,180 cycles, and 2,295 is not. Waits therefore occur, but each one follows
a queue that ended early, and the worst latency above already holds the longest queue. A queue
of 452 cycles followed by one of 72 gives a wait of 380 - 265 = 115 cycles, and the longest wait
in the pattern search, 2,010 cycles, comes where the delays fall from 127 to 0 between two sets,
so that the second set is complete 127 samples early. No wait raises the worst latency.

The model's timeline runs the testbench's cases from reset at the window rules, with the
testbench's tracking phases (one set ahead in the workload, the latest phase in the solve-wait
run) and its count of waits (a timed set whose time from its last sample to its soft outputs
exceeds the shortest one by more than one despreading time and one sample period, 102 cycles at
115.2 MHz and 92 at 76.8 MHz). A sample is accepted only after its set's
tracking, as the interface requires. The timeline reproduces release 1.0.1's runs at 30 cycles
a sample exactly (workload 13,238, solve-wait 14,246 with 5 of 6 timed solves waiting by up to
998 cycles, run 023).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - run
     - cycles a sample
     - latency
     - limit
     - solves that waited
   * - workload
     - 30
     - 12,705
     - 15,360
     - 0 of 12
   * - solve_wait
     - 30
     - 13,013
     - 15,360
     - 0 of 6
   * - workload
     - 20
     - 8,899
     - 10,240
     - 0 of 12 (longest 24 cycles)
   * - solve_wait
     - 20
     - 9,183
     - 10,240
     - 0 of 6 (longest 19 cycles)
   * - throughput
     - never idle
     - 2,295 cycles a set
     - 2,432
     -

The testbench's ``solve_wait`` run should therefore print no solve that waited at either clock,
with a longest wait of 0 cycles at 115.2 MHz and about 19 cycles at 76.8 MHz. The 19 cycles are
real. After an odd set the queue of 15 users ends 380 cycles after its last sample, while the
even set that follows has users at delays 121, 124 and 127, which are despread one after
another and end 96 cycles after its last sample. The chain then ends
380 - 96 - (2,560 - 2,295) = 19 cycles after the even set has been despread. The testbench's
margin of 92 cycles at 76.8 MHz hides them, but an RTL whose chain comes out more than 73 cycles
(3.2%) longer than the model would show 5 waits. With passes of two users the model gives 5 waits of
up to 229 cycles, with passes of four no wait.

At the latest tracking phase the source offers user 0 of set s once sample 128s - k has been
accepted, k being the first whole number of samples longer than the interface's bound of 400
cycles for a set's transfers (14 at 115.2 MHz, 21 at 76.8 MHz). Every set's tracking then ends
372 cycles before its first sample is due, and the block never holds a tracking transfer in any
of these runs. A tracking source that
is later than that stalls the samples of its set, by the interface's rule, whatever the engine
does.

Hazards and their order
~~~~~~~~~~~~~~~~~~~~~~~

Results of one chain consumed by another chain are ordered by valid bits, as in the release. A
row of Y waits in its last term for the entry that the job before it in the same lane writes. A
row of a triangular solve waits in the operand file for the rows before it, and a dense step's
terms wait, entry by entry, for the solution of the triangular step before.

Values of an older generation are kept apart by a generation bit on each operand-file entry,
which a write sets to the writing step's generation, and each job carries the generation that
its terms (and, separately, its bias) expect. Every pass (factorization, precompute, solve)
begins by clearing the valid bits of all 32 entries, and its first writing step has generation
0, which is also the reset value. The factorization's last rows and the solve's last step
therefore leave nothing that the next pass could read, in either order of passes (F, P, S with a
source that is never idle, S, F, P at line rate, and F0, S0 after a reset). The generations of
the writing steps are:

.. list-table::
   :header-rows: 1

   * - pass
     - writing steps and their generation
   * - precompute
     - load of y[p-1] 0
   * - solve
     - T2 0, T3 1, T5 0, T8 1, load of xhat[p-3] 0, T12 1, T13 0
   * - factorization
     - each broadcast row; the two halves are given to the rows in turn, and each give clears the
       half and toggles its bit

In a solve each writing step writes all 32 entries. A step that overwrites the vector which a
dense step reads (T5, T8, the load and T12) holds its first write until that dense step has made
all its reads. A backward solve that takes its right-hand side in place (T3 after T2, T13 after
T12) needs no hold, because row i reads entry i as its bias before it writes x[i] there, and no
other row reads that entry as a bias. Every writing step starts only after the one before has
written all its entries, since it needs either that step's last row or a dense step that read
them all. A reader can therefore meet an entry of the generation just before its own, which it
waits on, but never one two generations back, and one bit suffices. For example the job of row
14 of T3 reads entry 15 as a term only once x[15] has replaced y[15], while it still reads y[14]
as its bias. In the factorization a lane may take the job of a broadcast row before that row
has its half, so a lane takes the job of row n only once row n - 2 has been given its half. Until
row n is given that half, it holds row n - 2, whose bit differs from row n's. The model checks both passes with exact labels and counts every read that one
bit would have passed against its label: there is none.

Each word of a lane's vector also has a generation bit, and the sequencer loads a word for a
lane's next job only when the current job's terms have passed that word. The lane's entry valid
bits (``vector_valid`` in ``mac_lane``) are the release's. In the factorization a lane's
results are written in place into its own vector (Y, the Cholesky) and the copier and the
write-back read them there, so a word may be loaded only when no job of the lane has a result
still to be written into it and no copy or write-back still has to read it. The sequencer gets
this the simple way: it loads a lane's words for the next Y wave or Cholesky panel only after
the lane's last job of the previous one has been written and the row has been copied and
written back. The solve writes nothing into the lanes' vectors. The model checks every load of
a lane word against pending writes and reads and finds none.

Values in ``u_vector`` are ordered by the lanes. D4 and D6 give lane l the outputs l + 8 and
then l, and D7, D9 and D11 give it outputs l and l + 8, so every value that a step reads from
``u_vector`` (the biases of T5, T8, D9, D11 and T12 and the addends of T13) was written by an
earlier job of the reader's own lane. The bias stream reads a job's bias or addend only when
every earlier job of that lane has written its result, which the sequencer sees from the lane's
retiring job and the lane fields of the result path's two stages, so no written bits are
needed. The model checks that each of these reads has its writer on the same lane. Every dense
step needs the whole solution of the triangular step before it, whose bias reads are all made
before its last row, so a dense step's results never overwrite a scratch entry that is still to
be read. The steps r2 and the forward correction read and write the same entry in one job, bias
first. The t of set p is written by the precompute, which the solve of p waits for, and the
solve of p + 1 writes that page only after the solve of p.

A dual result leaves the lane in two parts, and the result path's last stage has one register
for a part I that waits for its part Q. Once a part I has been taken, no other lane's part I is
taken until that part Q has been, so a lane whose part I is ready waits while the register is
busy. In the solve that happened 63 times without changing a count. Pivot-slot results come only
from the factorization, which has no dual results, so none falls between two parts. An
assertion in ``solve_engine`` must check that a part Q is always paired with the part I of its
own lane.

The pivot loop's slots go first. The results of the pivot pair's jobs A and B, and the pivot
unit's output, take precedence over every other result on the result path and over every other
write on the operand file's write port (pivot unit, then job A's entry, then a triangular
result, the copier and the queue). In the lane of row j + 1 the jobs run in program order: the
column jobs of the row, then job A, then job B, which is taken once A has issued its products
and issues the squares of the row while A waits for r[j]. On the lane's one read port of the
operand file a retiring job's capture goes before the issuing job's term. Job A takes r[j] only
when its own last product has left the multiplier (three cycles after its issue) and job B has
at most three earlier squares still to issue. From that read the loop runs as in the release:
cycle 0 reads r[j], job A is taken in cycle 1 and writes L[j+1][j] at the end of cycle 3, job B
issues its last square on it in cycle 4 and is taken in cycle 8, and r[j+1] is written at the end
of cycle 12 and can be read in cycle 13. The model measures 13 cycles for every pivot of both
panels. Without the hold on job A's read the same schedule measures up to 19 cycles (the loop
that ends with r[15]), because job B's squares, which do not depend on r[j], then fall
inside the loop. The hold moves no pivot, and the factorization keeps its 1,146 cycles.

The precedence must not lengthen the result path, which starts in the lanes and met timing at
IHP with +0.28 ns (run 018). Its arbitration therefore keeps flops as its only inputs. A pivot
slot is known two cycles ahead: job A is taken in the cycle after its read of r[j], which the
lane can decide one cycle before from r[j]'s write, and job B four cycles after its last square.
Each lane registers its reservation two cycles ahead, and in the cycle between, each lane
registers its request as its next result valid AND NOT the OR of the other lanes' reservation
flops, so the arbitration sees one request flop a lane as today and the OR stands between two
flops on a path of its own. Per-part emit works the
same way: the lane registers its request from the part's last product, so no OR of part bits
stands ahead of the arbitration. The existing assertion measures the loop in every run, from the
read of r[j] by job A.

The memory arbiters keep their order: the engine first, then the despreader, the estimator, the
output unit and the code store. The engine now requests ``u_vector`` in up to 22 consecutive
cycles in a solve, where a despreader write or an output read then waits. After a solve the
engine runs a factorization, which makes no request to ``u_vector``, so the output unit's reads
of xhat meet no engine request and the output tail of 89 cycles stands. The estimator writes a
correlation slot only after the solve that last read it, as in the release. Its code reads meet
the despreader's three consecutive code reads of a pass at the code arbiter, where the
despreader goes first.

A core reset in the middle of an interleaved solve clears both jobs of every lane, the
operand file's valid and generation bits (to 0), the stream pointers, the operand write queue,
the hold register's busy bit, the reservation bits and both return pipelines, and no result is
written after it. Every set count returns to zero and the pass order restarts at the
factorization of set 0. The first sets then start from zero history as in the release: the
solve of set 0 reads no t, and the t of set 1 is computed after the solve of set 0, so a t left
in ``u_vector`` from before the reset is never read. A ring reset alone does not reach the
engine.

Window rules
~~~~~~~~~~~~

The window sequencer keeps its counts. One rule changes and the precompute is added:

.. list-table::
   :header-rows: 1

   * - unit
     - may start set q when
   * - engine, factorization
     - the estimate of q is in and the solve of q - 1 has finished (release: q - 2)
   * - engine, precompute (q >= 1)
     - the factorization of q and the solve of q - 1 are done
   * - engine, solve
     - as before, and for q >= 1 the precompute of q is done

Every other rule stands, the estimator's among them. Since the engine runs one pass at a time,
these rules give the fixed order of passes F0, S0, F1, P1, S1, F2, P2, S2 and so on, where S0
and S1 stop after the forward solve and S2 refines with xhat[-1] = 0. No rule waits on an event
that the first sets lack. The estimators of sets 0 and 1 wait for no solve, and those of sets 2
and 3 wait for the ends of S0 and S1, which every run reaches. The factorization of set 0
waits only for its estimate, and the factorization of set 1 for S0. Set 5's tracking is
accepted once set 1 is despread and set 2 estimated, and the estimate of set 2 follows S0. The testbench's
runs from reset (every run, and ``core_reset_odd`` in mid-traffic) must reach the soft outputs
of set 0, and the model's timeline starts from reset by these same rules.

Added state and cells
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 may add 7,423 logic cells (10% above release 1.0's 74,233, sign-off ``size``). No
added unit has been synthesized, so each figure is an estimate: the added flops times the cells
per flop that run 005 measured for the unit that takes them (logic cells over flops, unit by
unit): 6.8 for ``mac_lane``, 13.0 for the engine outside its lanes, operand file and pivot unit
(15,621 over 1,198), 7.3 for the whole block, 11.7 for ``despreader`` and 3.2 for
``code_store`` (register tables). The adders of the split bias are counted as bits of datapath
at the block's ratio. The lanes' entry valid bits, which the copier and the chains of Y wait on,
are not added: every lane of release 1.0.1 already has them (``vector_valid`` in ``mac_lane``,
16 a lane). The window sequencer keeps its counts.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - item
     - added state
     - flops
     - cells (basis)
   * - second job in each lane
     - busy, accumulator, emit part, capture step, scale source and index, tag and addend flag
       (24), and vector word generation bits (4), in each of 8 lanes
     - 224
     - 1,523 (6.8)
   * - operand-file generation bits
     - one per entry, compared on each lane's read
     - 32
     - 416 (13.0)
   * - vector-memory request stream
     - a second return pipeline, three stages of about 22 bits
     - 66
     - 482 (7.3)
   * - split bias
     - two 24-bit adds with sat16 and their register stage
     - 48
     - 350 (7.3)
   * - pivot-slot precedence
     - reservation bits two cycles ahead (8), request flops behind the mask (8), the hold
       register's busy bit (1), job A's second write (2)
     - 19
     - 247 (13.0)
   * - pivot pair hold
     - job B's squares left against 3 and the age of job A's last product (2 bits), in each lane
     - 16
     - 109 (6.8)
   * - order of u_vector reads
     - compare of the lane fields of the result path's two stages with the bias's lane, no flops
     - 0
     - about 40 (gates)
   * - sequencer of streams
     - job and load pointers of each lane (112), broadcast, bias, column-load and write-back
       streams (41), generation holds and the pass kind (8), less 11 flops of the release
       sequencer that go away
     - 150
     - 1,950 (13.0)
   * - despreader, passes of three users
     - two more code registers (128), two more pairs of 20-bit sums (80), the held odd sample
       (24), selection of the pass (16)
     - 248
     - 1,610 (3.2 for codes and the sample, 11.7 for the rest)
   * - total
     -
     - 803
     - 6,727

This leaves 696 cells of the allowance (9.4% of it), and the block would reach about 80,960 logic
cells against 81,656, 0.9% under the limit. The sequencer is the largest and least certain item.
The estimate adds about 9% to the logic cells, more than the 2% within which the outline
stands, so the outline is set again from the measured area at the freeze of release 1.1.
Passes of two users would save about 720 cells (1,416 left, 1.7%), and one user a pass 1,610
(2,306 left, 2.8%).

What the model covers
~~~~~~~~~~~~~~~~~~~~~

The schedule model has two levels. At the cycle level it models the lane (states, captures,
pipeline, emits), the result path with its arbitration and its one part-I hold register, the
pivot unit's latency, the operand file with its valid and generation bits, its write queue and
the copier, and the memory timing (a read returns three cycles after it is accepted). For
release 1.0.1 it follows the RTL's sequencer state by state and gives its measured counts
exactly: Y 641, S 603, Cholesky 699, factorization 1,943, the 14 solve steps (39, 117 and 134
and so on to 139), solve 1,587 and engine 3,530 (run 026). The new engine runs on the same parts
under a sequencer of streams. Written with release steps, that sequencer gives the release's
134, 117 and 37 cycles. At the set level it runs the testbench's cases and the pattern search
from reset at the window rules, with the first sets as those rules give them, the despreader's
passes, the estimator's 300 cycles and the output tail of 89 cycles after a solve.

Besides the counts, the model checks the new engine's hazards as it runs. It measures every
pivot loop from job A's read of r[j], keeps exact labels for generations and counts every read
that one generation bit would have passed against its label, checks every load of a lane word
against pending in-place writes, copies and write-backs, checks that each ``u_vector`` read has
its writer on the reader's lane, and asserts that a part Q is always paired with its own part I.
It checks the split bias on random rows and on directed ties. The model exits with 1, so
``make schedule-model`` fails, when a release count differs from its measurement, a loop exceeds
14 cycles or a check finds a fault. With ``SCHEDULE_READ_LATENCY=4``, which makes every memory read one cycle slower, 20 of the
release's counts differ (Y 657 against 641, solve 1,618 against 1,587) and the target fails, so
the check is seen to fail on a bad input.

It leaves out data values (the schedule of the engine does not depend on them), clock gating and
scan, flags, the estimator's internals, contention at the arbiters from the other units (the
engine wins every one of them), and ``smp_ready`` backpressure beyond the 1,024-sample window,
which is why it gives 18,459 for the release at 20 cycles a sample against the 18,478 that run
023 measured. The factorization of set 0, whose Y is zero, is timed as a full one, which can
only make the first sets later. Its sequencer decides from the state at the start of each cycle
with ideal ordering inside a lane. A sequencer in RTL that does not reach the same overlap will
lose cycles, which the margins above are meant to absorb.

Targets and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - figure
     - target
     - model
     - margin
   * - latency, worst at 76.8 MHz (16 users on one sample)
     - 10,240
     - 9,255
     - 985 (9.6%)
   * - latency, worst at 115.2 MHz (16 users on one sample)
     - 15,360
     - 13,085
     - 2,275 (14.8%)
   * - engine cycles a set, source never idle
     - 2,432
     - 2,295
     - 137 (5.6%)
   * - solve, factorization and precompute at line rate
     - 2,432
     - 2,295
     - 137 (5.6%)
   * - pivot loop, every pivot of both panels
     - 14
     - 13
     - 1 (7%)
   * - accumulate add with its feedback
     - 1 cycle
     - 1 cycle
     - unchanged
   * - logic cells (estimate)
     - 81,656
     - about 80,960
     - about 700 (0.9%)

One target is met with less than the margin we aim at. The cell estimate leaves 0.9% of the
limit, about 1,750 cells short of 3% (2,450 cells). Passes of two users in the despreader would
bring it to 1.7% and keep the latency at 9,395 (8.3%), and one user a pass would bring it to
2.8% but the latency margin down to 2.8% (9,955). Neither reaches 3% on this estimate. It needs passes of one user and
about 150 cells fewer elsewhere, which costs the latency its 3%, or passes of two users and
about 1,030 cells fewer elsewhere, most likely in the sequencer of streams, the least certain
item. No means can be dropped instead, since every means in the table above is needed for the
2,432-cycle target. Only the first synthesis of the new RTL can
tell, and we decide on the despreader's pass size then. The ``solve_wait`` run should count no
wait at either clock, and its longest wait at 76.8 MHz (19 cycles) is 73 cycles short of the
testbench's count.

The new paths that IHP timing must show within 8.68 ns at the slow corner are the OR of the
reservation bits into each lane's request flop, the generation compare of each lane's read of
the operand file, and the register stage of the split bias. The arbitration of the result path
keeps flops as its only inputs. The generation compare is made on each entry against the lane's
expected bit before the 32-to-1 selection and selected beside the valid bit, so it adds an XOR
on a one-bit path in parallel with the data. The release quotes no slack for that read path,
which the requirements list as a known risk, so none of these is known to fit until the first
synthesis.

As built
~~~~~~~~

The RTL of release 1.1 has the new factorization program, two jobs a lane with the bias taken at
job start, per-part emit, the engine's own request stream to ``u_vector``, the generation bits and
the window rule that puts the factorization of q after the solve of q - 1. Its sequencer is still
a state machine, to which the streams were added one at a time: the column loads of each Y wave,
the loads of S rows into the lanes, the panel write-back, the loads of y[p-1] and xhat[p-3] on
the vector port and, in each dense step, the loads and biases of each lane. ``make schedule``
measures, on the IHP testbench with a source that is never idle:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - RTL
     - model
     - release 1.0.1
   * - Y[p]
     - 429
     - 420
     - 641
   * - S
     - 428
     - 439
     - 603
   * - Cholesky
     - 341
     - 287
     - 699
   * - factorization
     - 1,198
     - 1,146
     - 1,943
   * - solve
     - 1,153
     - 1,054
     - 1,587
   * - engine a set
     - 2,353
     - 2,295
     - 3,532

The solve steps add, after the step before, load and dense b 99, T2 102, T3 115, D4 83, T5 91,
D6 80, D7 83, T8 114, D9 74, load of xhat and D11 92, T12 102 and T13 116 cycles. The
longest pivot loop is 13 cycles.

With a source that is never idle, every set from set 2 on takes the same cycles: 1,198 for the
factorization, 1,153 for the solve and one cycle for the engine to take each of the two passes,
2,353 cycles a set. The engine's steps do not depend on the data, and in this run the despreader
and the estimator keep the same place in every set, so no set differs. The figure is release
1.1's, from ``make schedule`` on the frozen RTL, and the throughput run measures the same from the
ports. That run holds the block to it. The first soft transfer of set s is offered a fixed number
of cycles after the solve of set s + 2 ends, apart from the cycles that the output unit's first
read waits at the vector memory, whose arbiter serves the despreader and the engine first. The
testbench takes the span from the first offer of set 1 to that of the last set but one, 9 sets
in the workload case, and fails when it differs from 9 x 2,353 = 21,177 cycles by one cycle a set
or more in total (9 cycles). A change of the engine's program adds or saves whole cycles in every
set, so even one cycle a set fails, while the few cycles by which a single offer can move against
its solve pass. The release RTL gives exactly 21,177, since its solves start 2,353 cycles apart
and every offer follows its solve by the same time. The last set is left out, because the case
has no samples after it and its first offer follows its solve one cycle sooner. A faster engine
fails as well, because the figure is then no longer the design's, and it must be measured again
and given here.

The RTL departs from this section in three places:

- The split bias and its precompute are not built. The solve keeps the release's load of
  y[p-1] and dense step for b, which now take 99 cycles beside the 119 of the model's T2 with
  two bias reads. At 76.8 MHz the chain from one solve to the next is 1,153 + 1,198 = 2,351
  cycles, 209 under the period, and a precompute pass would lengthen it. Both latency limits
  hold without it (below), so the window rules have no precompute, and a solve waits only
  for the factorization of its own set.
- The pivot slots have no reservations. The result path takes the lowest lane with a result,
  and in this sequencer the lane of a pivot pair is always the lowest one that has one. Four
  assertions in ``solve_engine`` hold this in every simulation: a result of job A or job B is
  taken in the cycle its lane offers it, a pivot is written into its lane and, where its half
  is open, first on the operand file's write port, and no result for a lane's vector is lost.
  Job A's L[j+1][j] reaches the operand file by the copier, not by a write of its own. A copy
  whose result path takes the highest lane first fails them (tests/faults).
- Results of Y reach the lanes by their word ports, so that the column words of the next wave,
  which use the entry port, can be loaded while the rows run.

The testbench measures at the two clocks:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - run
     - 8.68 ns
     - 13.02 ns
     - solves that waited at 13.02 ns
   * - workload, latency
     - 12,804
     - 8,999
     -
   * - solve_wait, latency
     - 13,322
     - 9,492
     - 5 of 6, up to 287 cycles
   * - solve_wait, queue part
     - 13,325
     - 9,495
     - 2 of 10, up to 2,769 cycles

The waits at 13.02 ns follow queues that ended early and raise no latency above the worst
case, as the budgets above expect of a chain longer than 2,180 cycles. With passes of two
users the model gives 5 waits of up to 229 cycles for its chain of 2,295.

Synthesis counted 81,391 logic cells for the block of release 1.1, 265 under the limit, with an
estimate of +0.24 ns at 8.68 ns. The status loop of release 1.1.2 adds 40 registers, and sign-off
counts 81,539 logic cells for it (run 057), 117 under the limit. The count moves by up to 700
cells between runs whose RTL differs by a few gates, so a later change must count again.
