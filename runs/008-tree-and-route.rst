Runs 008 to 011: clock tree, global and detailed route
=====================================================

The tree for ``clk`` has a trunk on Metal4 and Metal5 at double width and
spacing (883 nets) and the tree builder's leaves. After the constraints were
read again with the tree built, setup and hold were repaired at both
corners::

    worst slack max 0.634
    worst slack min 0.097

The clock report over 10,049 register and 10 macro clock pins gives, at the
slow corner, an insertion delay of 2.863 ns (limit 2.7 ns, missed) and a
skew of 0.387 ns (limit 0.6 ns); at the fast corner 1.355 ns and 0.207 ns.
The latest pins are in the lanes of the compute band, the farthest loads
from the southwest entry.

Global route first left 649 overflowed tracks, 399 of them on Metal2, with
Metal2 derated to 0.65. The block uses 31% of its tracks, so the overflow was
the derating, not the placement: Metal2 at 0.5 left 47, and Metal3 at 0.4 as
well left 22 of 2.87 million tracks, at most two on an edge, with no
antenna violation and +0.49 ns of setup slack.

==========================  ================  ==========  =========
global route                overflow          setup (ns)  antennas
==========================  ================  ==========  =========
Metal2 0.65, Metal3 0.5     649               +0.59       0
Metal2 0.5, Metal3 0.5      47                +0.42       0
Metal2 0.5, Metal3 0.4      22                +0.49       0
==========================  ================  ==========  =========

Detailed routing ended after seven rounds with 36 violations left
(``DRT-9910``) and no antenna violation; the final report after fill shows
+0.49 ns of setup slack on the router's estimate. The violations have not
been read yet, no ECO has been run, and no sign-off run has been made on the
routed database.
