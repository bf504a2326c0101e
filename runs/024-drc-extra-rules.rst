Run 024: the kit's extra DRC rules on release 1.0.1's layout
=============================================================

A release run of a block over 10,000 cells leaves out the kit's extra rules (latch-up, wells and
the maximal rule set), so they were unchecked on release 1.0's layout. On release 1.0.1's layout
they ran alone, ``signoff run signoff/mud_top.toml --only drc --out`` a folder of its own,
without ``--release``. The DRC is clean: 862 rules, no marker.

Layout
------

The first attempt ran on the working folder's build, whose GDS equalled that of run 025's clean
build apart from its dates. It shared the machine with run 025's record and release runs, and
after 6 h the main deck and five of the six extra decks had finished without a marker (extra 0
alone took 15,735 s) while the LU.c deck was still running. A machine stop ended it, and the
build folder was lost with the machine.

The layout was then rebuilt on a new machine from commit ``d168be0`` with an empty build folder
(``make eco``, 7 min 18 s). The commits after release 1.0.1's clean build change no input of the
flow except 826cc2b, which the first attempt had shown to leave the layout unchanged (GDS equal
apart from its dates). The rebuilt block's abstract LEF, written from its final database, equals
the committed ``handoff/mud_top.lef`` byte for byte apart from the generator's line. The GDS was
not compared with run 025's, whose build is gone. Sign-off's report names the inputs it read:

.. code-block:: text

   6_final.def  3f95573aab92ab2ba1ba23fc87b0143127833c8b04c8651569e12ad8faab6208
   6_final.gds  32d01ca9cb26b7331c8f205cee00825bf0b982bec68f3e991b03c1f8f974c003

Result
------

The second attempt started at 14:44 and had the machine to itself apart from two CI runs of
about 8 minutes each. It passed after 12,610 s (3 h 30 min), as on run 019's layout (12,449 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12610 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL mud_top (not signed off): 1 passed; not run: lock, design, ...

==========================  ===================================  =========  ==============
deck                        rules                                markers    finished after
==========================  ===================================  =========  ==============
front, back, wells          590 rules of the kit's main deck     0          0 h 49 min
extra 1, 2, 3               latch-up LU.a, LU.d, LU.d1           0          0 h 37 min
extra 5                     88 rules of the maximal set          0          0 h 31 min
extra 0                     179 rules, wells and others          0          2 h 15 min
extra 4                     latch-up LU.c, LU.c1                 0          3 h 30 min
==========================  ===================================  =========  ==============

The deck times are the report files' dates against the run's start, so they include the time each
deck waited for a free slot. The items are ``gds/wires`` (no shape of the database missing from
the GDS), ``gds/cells`` (no cell differs) and ``deck`` (862 rules run, no marker).

Not checked
-----------

The kit's density rules did not run, since the block carries no metal fill (fill is left to the
chip). The SRAM macros are the kit's black boxes and were not checked inside. Nothing needed a fix.
