Run 042: a placed utilization band that catches a wrong outline
================================================================

``make check-floorplan`` held the placed utilization between 43% and 56%, so any outline within
some 10% of the right one passed. The band now follows from the outline's own figures
(doc/floorplan.rst, Outline). On release 1.0.1 the tree, repair and ECO grow the cell area from
1,357,980 um² at placement to 1,439,808 um² on the routed block (factor 1.060), which gives an
expected placed utilization of 51.10% and a band of 50.59% to 51.61% (1% of the expected figure
either way). The placement of release 1.0.1 measures 51.05%.

Outlines scaled
---------------

Each wrong outline was placed in a build folder of its own, with synthesis copied from the
release build and ``CELL_AREA`` given on make's command line, which moves the outline through
the settings' own formula::

    make place BUILD=build/outline_up CELL_AREA=1482700
    make check-floorplan BUILD=build/outline_up CELL_AREA=1482700

The check reads ``flow/config.mk`` for its band, so it judges the scaled placement against the
committed outline's figures. The core is a whole number of rows and stays 3:2, and one row of
3.78 um moves its area by 0.45%, so the nearest outlines to 2% are 1.8% off, which is the harder
test.

============  ========  =====================  ============  ===========  =========================
outline       rows      core (um)              area          utilization  check
============  ========  =====================  ============  ===========  =========================
as committed  448       2,540.16 x 1,693.44    4,301,609     51.05%       80 passed
1.8% larger   452       2,562.72 x 1,708.56    4,378,561     50.15%       79 passed, 1 failed
1.8% smaller  444       2,517.60 x 1,678.32    4,225,338     52.04%       79 passed, 1 failed
============  ========  =====================  ============  ===========  =========================

::

    FAIL  utilization within 50.59% to 51.61%: 50.15% against 51.10% expected (2195792 um2 of cells and macros over 4378561 um2)
    FAIL  utilization within 50.59% to 51.61%: 52.04% against 51.10% expected (2198951 um2 of cells and macros over 4225338 um2)

Placement put 1,357,739 um² and 1,360,898 um² of cells on the two wrong outlines, within 0.2%
of the release's, so the utilization moves with the outline almost in full. Only the utilization
failed. The old band passed both.

Not checked
-----------

The growth factor comes from release 1.0.1 and its tree. It must be measured again when the
outline is set for release 1.1. The layouts of the scaled outlines went no further than
placement.
