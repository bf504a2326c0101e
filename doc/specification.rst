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
r = min(g' << e, 32767). The result is within 2 x 10^-4 of 1/sqrt(d) over the
whole range. The floor keeps r below 2^15, and with a pivot of at least 1/62 no
entry of L can exceed 8 in a well-loaded system.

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
