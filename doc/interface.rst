Interface of mud_top
====================

The block has two clock domains. Everything except the ring is on ``clk``
(115.2 MHz, 60 cycles a chip). The ring interface and the configuration
registers are on ``ring_clk`` (20 MHz), which is asynchronous to ``clk``.
Every data interface is valid/ready: a transfer happens on a rising edge of
the interface's clock when both valid and ready are high. A source must hold
its valid and payload stable until the transfer. Ready may rise and fall at
any time, and no port needs valid before ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample handshake
   * - ``smp_i``, ``smp_q``
     - in
     - 12, 12
     - ``clk``
     - one complex sample, two's complement; two samples a chip
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - 1, 1
     - ``clk``
     - tracking handshake, one transfer per user and set
   * - ``trk_user``
     - in
     - 4
     - ``clk``
     - user of the transfer; the transfers of a set come in user order 0 to 15
   * - ``trk_code``
     - in
     - 64
     - ``clk``
     - the user's 64 chips for this set, chip 0 in bit 0; bit value 0 is +1, 1 is -1
   * - ``trk_delay``
     - in
     - 7
     - ``clk``
     - delay of the user's symbol in half-chips (samples), 0 to 127
   * - ``trk_slip``
     - in
     - 2
     - ``clk``
     - 0 none, 1 skip (no symbol in this set), 2 extra (two symbols in this set); 3 is taken as 2
   * - ``soft_valid``, ``soft_ready``
     - out, in
     - 1, 1
     - ``clk``
     - soft symbol handshake
   * - ``soft_user``
     - out
     - 4
     - ``clk``
     - user of the soft symbol; 16 transfers per set in user order
   * - ``soft_i``, ``soft_q``
     - out
     - 16, 16
     - ``clk``
     - soft symbol in Q4 amplitude units (see the specification); zero when erased
   * - ``soft_erasure``
     - out
     - 1
     - ``clk``
     - the user had no valid symbol in this set
   * - ``soft_slip``
     - out
     - 2
     - ``clk``
     - the slip reported for this user and set, a slip of 3 reported as 2 (0 for a user that
       was only disabled)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - ``ring_clk``
     - frames arriving from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - frame
   * - ``ring_in_node``
     - in
     - 7
     - static
     - this block's node number, tied off per instance by the chip
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - ``ring_clk``
     - frames leaving for the next node
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - frame
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs, bits 0 to 7 on ``clk``, bit 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs; held low in the RTL, driven by the chains after stitching

Samples
-------

Sample n after a core reset is half-chip n of the stream (n counts from 0).
Symbol s of user k covers samples 128s + d to 128s + d + 127, where d is the
user's ``trk_delay`` for set s. The set of symbols with index s is called set s.

A sample n is accepted only when all of these hold:

- the core has applied a configuration since its reset,
- the tracking transfers of set floor(n / 128) are complete,
- n < 128 q + 1024, where q is the oldest set that the despreader has not yet
  finished (the sample memories hold 1,024 samples).

The despreader starts set q only when the refinement that last read set q - 4's
matched-filter outputs has finished (this happens in the solve of set q - 2),
so a decoder that stalls backs up into ``smp_ready``. A sample write and a
despreader read can never meet on one slot, because of the third rule.

Tracking
--------

The 16 transfers of set s come in user order. If ``trk_user`` differs from the
expected user, the transfer is taken for the expected user and the error flag
``TRACK_ORDER`` is set. The configuration that the core last applied (user
mask, enable and noise loading) is latched with set s when its last transfer
(user 15) is accepted, and every unit uses that copy for set s. A configuration
change therefore takes effect at the next set whose last tracking transfer
comes after the change has been applied.

Set t is accepted only when the despreader has finished set t - 4 and the
estimator has built the correlations of set t - 3 (which read set t - 4's
delays). This gives a look-ahead of about three sets at line rate. Codes and
delays of set s must be complete before sample 128s can be accepted.

Once the look-ahead allows set t, the block takes its 16 transfers within 400
``clk`` cycles of the first offer of user 0, provided each transfer is offered
as soon as the one before it is taken. A source at line rate must therefore
offer user 0 of set s at least 400 cycles before sample 128s is due, or that
sample can be held back. Each transfer takes three cycles, because
``trk_ready`` falls while its code word is written, and the write waits at the
code memory's arbiter behind the despreader and the estimator. Every cycle
that the write waits is a code read of one of them. An estimate reads 288 code
words (two row codes and 16 column codes for each of 16 rows) and needs its own
set's transfers first. The next estimate waits for the end of the next solve,
more than 400 cycles later, so at most one estimate falls in a
set's transfers. The despreader reads at most three codes a pass and a pass
takes at least 64 cycles, so it reads at most 21 codes in 400 cycles. The
transfers therefore take at most 48 + 288 + 21 = 357 cycles, which the bound
rounds up to 400.

A user is active in set s when the set's enable bit and the user's mask bit are
both 1 and ``trk_slip`` is 0. An inactive user has no symbol in set s: its
matched-filter output is zero, its rows and columns of R0[s], C[s] and C[s+1]
are zero except the diagonal, its soft symbol is zero with ``soft_erasure``
high and ``soft_slip`` set to the reported slip. An extra symbol (slip 2)
erases both symbols of the set and takes one tracking transfer. Every accepted
transfer with a nonzero slip increments ``SLIP_COUNT``.

Soft outputs
------------

Set s leaves after the solve of set s + 2, as 16 transfers in user order. The
values are defined bit for bit by the reference model (model/mud_model.py).
No soft symbol leaves for a set before the first set after a core reset, and
the first two sets after a reset start from zero history.

Ring frames and registers
-------------------------

A ring frame is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:25
     - node
   * - 24
     - write (1) or read (0)
   * - 23:16
     - register address
   * - 15:0
     - data

Every frame that arrives is forwarded to ``ring_out`` in arrival order, one
frame at a time. A frame whose node equals ``ring_in_node`` is executed: a
write updates the register and is forwarded unchanged, and a read is forwarded
with its data field replaced by the register's value. Every other frame is
forwarded unchanged. The slave holds one frame, so ``ring_in_ready`` is low
while a frame waits for ``ring_out_ready``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 enable; other bits read 0
   * - 0x01
     - ``NOISE_LOADING``
     - RW
     - 0x0000
     - sigma squared in Q14, added to the diagonal of R0
   * - 0x02
     - ``USER_MASK``
     - RW
     - 0xFFFF
     - bit k enables user k
   * - 0x03
     - ``COMMIT``
     - W, R
     - 0x0000
     - a write copies 0x00 to 0x02 into the held configuration and sends it to
       the core; reads return bit 0 high from the ``COMMIT`` write until the core
       has acknowledged that copy and every commit that waited behind it; the
       answer to a core's request counts as a copy
   * - 0x08
     - ``SET_COUNT``
     - R
     - 0x0000
     - low 16 bits of the number of sets whose soft symbols have left
   * - 0x09
     - ``ERROR_FLAGS``
     - R
     - 0x0000
     - sticky flags (below), cleared only by a core reset
   * - 0x0A
     - ``SLIP_COUNT``
     - R
     - 0x0000
     - low 16 bits of the number of tracking transfers with a slip
   * - 0x0F
     - ``BLOCK_ID``
     - R
     - 0x4D55
     - constant

Reads of other addresses return 0 and writes to them are ignored. The status
registers 0x08 to 0x0A are refreshed from the core every few ring cycles, so a
read returns a value that was true at most 10 ``ring_clk`` periods before the
``ring_clk`` edge on which the slave takes the frame. The first few cycles after
a ring reset and the time around a core reset are the exceptions (section
Resets).

.. list-table::
   :header-rows: 1

   * - flag bit
     - name
     - set when
   * - 0
     - ``PIVOT_FLOOR``
     - a pivot of the factorization was below the floor and was clamped
   * - 1
     - ``FACTOR_SAT``
     - an entry of Y, S or L saturated, which no input can cause (specification, section Error flags)
   * - 2
     - ``SOLVE_SAT``
     - a vector or residual value of a solve saturated
   * - 3
     - ``NOISE_SAT``
     - the noise-loaded diagonal of R0 saturated
   * - 4
     - ``TRACK_ORDER``
     - a tracking transfer arrived for an unexpected user

Configuration copy
------------------

A write to ``COMMIT`` copies the three configuration registers into a held
configuration and toggles a request into the core. The core captures the held
value into a shadow register and applies it three cycles later, unless the
core has seen a ring reset by then, in which case the shadow is discarded. The
core learns of a ring reset through a two-stage synchronizer, at most two
cycles after ``ring_rst_n`` falls, so a reset that clears the held value under
the capture edge is always seen before the third cycle. A reset that falls
later, in the second or third cycle, can still let the copy through, and the
copy is then the committed value, since it was captured before the reset. A
commit that arrives while a copy is still in flight is remembered and sent once
the core has acknowledged the first. After its own reset the core requests a
fresh copy, and the ring answers with the held configuration.

The core applies a copy at most two ``ring_clk`` periods plus ten ``clk``
periods after the ``ring_clk`` edge on which the slave takes its ``COMMIT``
frame, and a commit that waited behind a copy in flight at most five
``ring_clk`` periods plus ten ``clk`` periods after that copy. After a core
reset, the answer to the core's request is applied at most seven ``ring_clk``
periods plus thirteen ``clk`` periods after ``rst_n`` rises, or after
``ring_rst_n`` rises if the ring was then in reset. These bounds hold at
115.2 MHz and at 76.8 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports held inactive
   * - ``rst_n`` alone
     - samples, tracking tables, sets in flight, factor and vector history,
       status counters, error flags, the applied configuration
     - the ring registers and the held configuration
     - ``smp_ready``, ``trk_ready``, ``soft_valid``
   * - ``ring_rst_n`` alone
     - ring registers (to the reset values above), the frame in the slave,
       the held configuration
     - everything in the core, including the applied configuration
     - ``ring_in_ready``, ``ring_out_valid``

Both resets are asserted asynchronously and released through two-stage
synchronizers, so a port becomes usable on the third rising edge of its clock
after the reset input rises. With ``scan_mode`` high the synchronizers are
bypassed, so each reset input drives its domain directly. The domain is then
cleared for as long as the input is low, and its port becomes usable on the
first rising edge of its clock after the input rises. After a core reset no
sample or tracking transfer
is accepted until the ring has answered the core's request for a copy. A ring
frame that is in the slave when ``ring_rst_n`` falls is lost. A ring reset
alone does not change the configuration that the core uses and sends no copy.
If the core is itself waiting for a copy after a core reset, the ring answers
with its reset values once it is out of reset.

While the core is held in reset, ``COMMIT`` bit 0 follows the parity of the
copy handshake until a commit is written. After an odd number of copies since
the last ring reset (the copy that every core reset asks for counts as one) it
reads 1, after an even number 0, with no commit written in either case. After a
commit written during the reset it reads 1. It reads 0 again once the core is
out of reset and has realigned the handshake. A controller that polls
``COMMIT`` must therefore read it only while ``rst_n`` is high.

The core also samples ``ring_rst_n`` as data, through a two-stage synchronizer
on ``clk``, and blocks copies while it reads low. Each reset must therefore be
held low for at least one period of its own clock, and ``ring_rst_n`` for at
least two ``clk`` periods as well, which one ``ring_clk`` period (50 ns) covers.

Status registers after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status reaches the ring through a loop of two toggles. Whenever the core sees the ring's
acknowledge equal to its own toggle (through a two-stage synchronizer on ``clk``), it captures
``SET_COUNT``, ``ERROR_FLAGS`` and ``SLIP_COUNT`` as they stood one ``clk`` cycle earlier and, if
it is out of reset, flips the toggle. The ring takes the toggle
through a two-stage synchronizer on ``ring_clk``, loads all three registers on the next edge and
sets its acknowledge on the same edge. The core then captures again two to three ``clk`` periods
after that load. Three ``clk`` periods are 26.0 ns at 115.2 MHz and 39.1 ns at 76.8 MHz, both
shorter than one ``ring_clk`` period (50 ns), so the ring sees each new toggle on its first edge
after a load and the registers are loaded on every third ``ring_clk`` edge.

A ring reset clears the ring's half of the loop, which is the three registers, the acknowledge
and the synchronizer. At most three ``clk`` periods after ``ring_rst_n`` falls, the core has seen
the acknowledge low, flipped its toggle to 1 if it was 0, and waits. Its capture therefore holds
the counts and flags as they were when the reset began, taken no earlier than three ``ring_clk``
periods and one ``clk`` period before the fall of ``ring_rst_n`` and no later than two ``clk``
periods after it. If ``ring_rst_n`` falls again before cycle 3 (the sixth ``ring_clk`` edge after
it rises), the core can still be waiting with this capture. It then keeps it, so the values
captured as the reset began can be those of the first of these resets.

We count the ``ring_clk`` edge at which ``ring_in`` can first take a frame (the third after
``ring_rst_n`` rises) as cycle 0. A read of ``SET_COUNT``, ``ERROR_FLAGS`` (``TRACK_ORDER``
included) or ``SLIP_COUNT`` whose frame is taken in cycle c returns:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle c
     - value read
   * - 0 to 2
     - the reset value 0x0000. The waiting toggle passes the two synchronizer stages on the edges
       of cycles 0 and 1 and is loaded on the edge of cycle 2, which takes that cycle's frame
       with the old value.
   * - 3 to 4 + n
     - the values captured as the reset began
   * - 5 + n and later
     - values captured after the reset, refreshed every third cycle as in normal operation

Here n is the number of ``ring_clk`` periods that three ``clk`` periods need, rounded up, which
is 1 at both clocks, since the core's next toggle reaches the first synchronizer stage n cycles
after the load of cycle 2. A read therefore returns the reset value in cycles 0 to 2, the values
from the start of the reset in cycles 3 to 5, and current values from cycle 6 on, at 115.2 MHz
and at 76.8 MHz. A set that leaves, a slip or a flag that is raised while ``ring_rst_n`` is low
is seen only from cycle 6.

Neither bound depends on the phase of the two clocks. The core's toggle has settled three
``clk`` periods after ``ring_rst_n`` falls, while cycle 0 comes more than three ``ring_clk``
periods after the fall, because the reset is held low for at least one period and released
through two stages. The first load therefore always falls on the edge of cycle 2. The core's
next toggle comes two to three ``clk`` periods after that edge and so at least 11 ns (76.8 MHz)
or 24 ns (115.2 MHz) before the edge of cycle 3, where the first stage takes it, and the second
load falls on the edge of cycle 5 whatever the phase. These cycles hold for a ring reset alone.

Status registers around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status loop is cleared only while ``rst_n`` and ``ring_rst_n`` are both low. A core reset
alone clears the counts and flags, but neither the values that the core last captured nor its
toggle, which stops flipping until the reset ends. No word that the ring loads therefore changes
under its load, and every capture that reaches the ring holds counts that were true, since each
capture takes the counts of the cycle before.

From the fall of ``rst_n`` until six ``ring_clk`` periods after it rises, a read of ``SET_COUNT``,
``ERROR_FLAGS`` or ``SLIP_COUNT`` returns either the values captured last before the fall or
values captured after the rise. The values captured last before the fall were true at most 10
``ring_clk`` periods before it. If ``rst_n`` falls within six ``ring_clk`` periods after
``ring_rst_n`` rises, they can instead be the values captured as that ring reset began. After that
the bound of section Ring frames and registers holds again. For example, after a reset of one
``clk`` period in a run with 255 sets out, reads return 255 and then 0, and never a mix of the
two. When both resets are low together, the loop is cleared on both sides, and the three
registers read 0 from the ring's release until the core's first capture after ``rst_n`` rises
has reached the ring.

Ordering where requests meet
----------------------------

- Single-port memories (code, correlation and vector memories) are shared by
  a fixed-priority arbiter each: the solve engine first, then the despreader,
  the estimator, the output unit and the code store. A requester holds its
  request until it is granted. No two requesters ever access the same word
  in the same set window, so the order between them changes no result.
- A configuration commit during a set changes nothing for sets whose last
  tracking transfer was accepted before the copy was applied.
- A ring frame that meets a ring reset is lost; the first frame after the
  reset ends is executed against the reset values. For a read of a status
  register this holds only in the first three cycles (section Resets).

Release 1.1
-----------

Release 1.1 changes the solve engine and the despreader so that the block keeps a 1.92 Mcps
carrier at 76.8 MHz (40 cycles a chip) as well as at 115.2 MHz. Its RTL is frozen at
commit ``15e0a92``. No port, register, reset value, flag or ring frame changes, and every rule above stands.
What a port can see changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.1
   * - rate
     - At either clock the block keeps up with samples at line rate and sends each soft symbol
       within 512 sample periods of its symbol's last sample (10,240 cycles at 76.8 MHz, 15,360
       at 115.2 MHz). With a source that is never idle it takes a set in at most 2,432 cycles.
   * - soft outputs
     - Values bit-exact to release 1.0's, 16 transfers a set in user order, as above. They leave
       earlier than in release 1.0.1.
   * - tracking
     - The rule for set t is unchanged. The estimator of set t - 3 starts when the solve of set
       t - 5 has finished, as in release 1.0.1, and since the solve is shorter ``trk_ready`` can
       rise earlier. The bound of 400 cycles for a set's transfers stands, because two estimates
       are still at least a whole solve apart and a despreader pass still reads at most three
       codes.
   * - error flags
     - ``SOLVE_SAT`` is set by exactly the values that set it in release 1.0.1. The forward
       solve's right-hand side is formed by the release's dense step, as built (specification,
       As built), so it clips where it did.

One rule of the ordering where requests meet is added. The engine has two request streams, one
to the factor and correlation memories and one to the vector memory, so it can be granted at a
correlation arbiter and at the vector arbiter in the same cycle. The order at each arbiter is
unchanged, and the engine may hold the vector memory for up to 22 consecutive cycles. The
estimator still writes a correlation slot only after the solve that last read it has finished,
so that rule of release 1.0.1 stands as it is.

The despreader serves up to two users of one set in one pass, as built (the specification
allows three), so the matched-filter outputs of a set are written in a different order. This is
not visible at the ports.
