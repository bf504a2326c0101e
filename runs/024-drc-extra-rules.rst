Run 024: the kit's extra DRC rules on release 1.0.1's layout
=============================================================

A release run of a block over 10,000 cells leaves out the kit's extra rules (latch-up, wells and
the maximal rule set), so they were unchecked on release 1.0's layout. On release 1.0.1's layout
they ran alone, ``signoff run signoff/mud_top.toml --only drc --out`` a folder of their own,
without ``--release``. The layout is the ECO's GDS of the working folder's build, whose DEF equals
that of run 025's clean build apart from its header, and whose GDS equals it apart from its dates
(compared with the GDS's date fields blanked). The run started at 04:29 and shared the machine
with runs 025's record and release runs.

At the time of this record, 5 h in, the standard decks and five of the six extra decks had
finished, each without a marker. One extra deck was still running, on one thread:

==========================  ===================================  ==================
deck                        rules                                state
==========================  ===================================  ==================
front, back, wells          590 rules of the kit's main deck     0 markers
extra 1, 2, 3               latch-up LU.a, LU.d, LU.d1           0 markers
extra 5                     88 rules of the maximal set          0 markers
extra 0                     179 rules, wells and others          0 markers, 15,735 s
extra 4                     latch-up LU.c, LU.c1                 running
==========================  ===================================  ==================

So the extra rules are checked only in part on this layout, and the run's verdict is not known.
On run 019's layout the same decks passed in 12,449 s, on a machine that had less else to do.

The run had been started twice before on earlier layouts of this release (run 022) and stopped
each time, when the input buffers changed the layout.
