Run 059: the wider mutant draws on release 1.1.2, and reads after both resets
=============================================================================

After the release run (run 058) we ran sign-off's mutants check with ``--seed 2`` and
``--seed 3`` on release 1.1.2's RTL, as run 055 had on release 1.1.1's. This changes no design
file, so the layout, hand-off views and every figure of run 058 stand.

The seed 2 draw caught 28 of 30 over all modules and 19 of 20 in control logic, and left one new
survivor::

    note: survivor 20 (all): rtl/mud_top.sv:73: ring_rst_n stuck at 1 in 'rst_n | ring_rst_n',
    in the logic of both_resets_n

With it the core's half of the status loop is never reset. After a reset of both domains the
core's toggle can stay at 1, and the ring, once released, loads the snapshot from before the
resets, so old values show while ``rst_n`` is still low. No run held both resets together. The
interface now states the case (section Status registers around a core reset: the three registers
read 0 from the ring's release until the core's first capture after ``rst_n`` rises has reached
the ring), and the ring run holds both resets together four times at four phases of the loop,
reads the registers while ``rst_n`` is low and after it rises, and wants 0 every time (commit
``be4c4db``). With the seed 2 mutated build and ``+signoff_mutant=20`` the ring run fails at 8.68
ns in 2 of the 4 rounds and at 13.02 ns in 3, from each of Verilator's start states, and the same
build passes without the mutant::

    BENCH FAIL ring: SLIP_COUNT (0x0a) read 6.8 ring_clk periods after ring_rst_n rose, with
    rst_n low, returned 0002, expected 0000 (both resets from ring cycle 6 after a ring reset)

On commit ``be4c4db``:

===============================  ======================  ======================================
draw                             all, control            survivors
===============================  ======================  ======================================
release (no seed)                27 of 30, 18 of 20      9, 16, 25, 105, 108, as in run 058
``--seed 2``                     29 of 30, 19 of 20      29 (was 28), 92
``--seed 3``                     29 of 30, 16 of 20      23 (was 22), 96, 104, 105, 108
===============================  ======================  ======================================

These are run 055's survivors and figures, renumbered by the status loop's change. Coverage was
98.73% of lines and 97.62% of branches, and the bench passed 16 of 16 items on mud_top and on
mud_top_sky130 (``signoff run --only lock,design,bench,coverage,mutants`` and ``--only
lock,design,bench``).

CI passed in a fresh clone of ed4e992 with an empty HOME, in 8 min 18 s, exit 0.

Not checked
-----------

The four rounds sit at fixed phases of the loop, and at 8.68 ns the mutant shows in two of them.
The power-up sequence releases both resets within three ``clk`` cycles, so the mutant's start
state at power-up is not read. ``make proofs`` was not run again, since no unit that its proofs
cover changed.
