Run 053: antennas of the release 1.1 GDS under a stricter reading of the kit's rule
=================================================================================

Sign-off's ``antenna`` group reads the router's own antenna report, and the kit's antenna deck
counts any diffusion on a net as a protection diode for every metal layer. A driver that joins a
gate only through a higher metal does not protect it while the lower layers are etched, so the
kit's deck can pass a net that breaks the rule during processing. The router models this, but
no check of the GDS had shown it. We ran the kit's antenna deck with one change: a diffusion
protects a gate on a layer only when the layers up to that one already join the two. The deck's
limits (a cumulative ratio of 200 without a diode) stay as they are. The changed copy stood in a
scratch folder, since it is a probe and not one of the project's checks.

Bad input
---------

A small GDS of our own: an ``sg13g2_inv_1`` whose input carries a Metal1 plate of 22 x 22 um,
2,000 times its gate area of 0.242 um², and an ``sg13g2_inv_8`` that drives the plate only
through Via1 and Metal2.

=====================  ==========================================================
deck                   result on the bad input
=====================  ==========================================================
the kit's, unchanged   0 markers
the stricter reading   14 markers, Ant.b on Metal1 to TopMetal2, 2 each
=====================  ==========================================================

So the stricter reading finds what the kit's deck passes, and the kit's deck alone would not have
shown such a net.

Result
------

The GDS of the whole sign-off of run 052 (``make handoff``'s ``mud_top.gds`` of build B, top cell
``mud_top``, with the cells' and SRAMs' layouts merged: 4,710,731 GatPoly and 9,962,221 Metal1
polygons). klayout ran it in batch mode in 39 min 26 s, with one core busy and 6.3 GB at the end::

    Starting cumulative antenna ratio calculations
    Creating base layer with all individual ratios and diode flag
    Executing rules Ant.b and Ant.e
    Executing rules Ant.d and Ant.f
    Executing rule Ant.i

The report holds the 31 rule categories of the deck and no marker.

No net of the block breaks the rule under the stricter reading.

Not run
-------

The check is not a make target and does not run in ``make signoff``. It was run once, on this
layout, and a later layout is not covered by it. The chip's own wires to the block's pins are
outside it, and the chip judges them with the antenna data in the abstract.
