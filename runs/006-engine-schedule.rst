Run 006: engine cycles per set, lane count, and two faults found on the way
===========================================================================

The engine was run alone against the model on the workload case (14 sets),
in a standalone bench with ideal memories that compares every stored
factor, forward vector and final estimate with the model's. The figures are
cycles from start to done of one factorization and one solve, in steady
state (sets 2 to 13); the first two sets are shorter because they have no
history.

Schedule
--------

The first complete engine was bit-exact but needed 4,333 cycles a set
against the 3,840 of a symbol period. Reading where the cycles went showed
three causes, and each fix was kept only when the bench stayed bit-exact:

- Backward solves loaded each lane's column of L one entry a read, 16 reads
  a row. The Cholesky write-back now stores the columns of L above the
  diagonal, so a backward row is one row load (solve 2,315 to 1,974).
- Dense waves started one lane a cycle and loaded one lane's row after
  another. All lanes now start in one cycle, and row words are loaded word
  by word across the lanes, so every lane starts its products after the
  first word (solve 1,974 to 1,686).
- Triangular rows captured their bias and scale after the products, which
  put the captures on the dependency chain from row to row. They now
  capture first, and the bias read goes ahead of the row load (solve 1,686
  to 1,587).

===========================  ==========  ======  =====
version                      factorize   solve   total
===========================  ==========  ======  =====
first bit-exact engine       2,018       2,315   4,333
broadcast dispatch, Y and S  1,918       2,315   4,233
transposed factor rows       1,950       1,974   3,924
dense waves                  1,950       1,686   3,636
capture first, bias ahead    1,950       1,587   3,537
===========================  ==========  ======  =====

The top-level bench then measured 3,539 cycles a set with a never-idle
source (``throughput``) and a worst latency of 13,163 cycles (``workload``).

Lane count
----------

The Cholesky panels hold whole words of the factor, so the lane count must
be a multiple of four. Four lanes give 3,003 cycles a factorization and
2,193 a solve, 5,196 in all, which misses the symbol period by a third.
Eight lanes are therefore the only count that meets both goals, at 79,751
cells (run 005), 2.5 times the planned 30,000 instances and within the size
check's bar of 90,000 logic cells.

Faults found
------------

- The first set after a reset writes a zero coupling block. The write took
  its data from a lane's vector, which held zeros in the engine bench by
  chance and random values in the top-level bench from a random start.
  The write now sends zeros.
- The mutation check reads the RTL through Yosys, whose reading of the
  engine differed from Verilator's: it rejected names used before their
  declaration, and an assignment to a variable part-select of a word
  (``word[16 * index +: 16] = value``) lost the word's upper entry, so every
  fourth entry of S was zero. Those words are now assembled by cases. The
  Yosys reading of the engine is bit-exact over the 14 sets.

Not run
-------

The engine bench was a development bench in the build folder and is not part
of the repository; it does not model memory contention with the other units,
which the top-level bench does. Lane counts 5 to 7 were synthesized for their size
only, since the RTL does not support them.
