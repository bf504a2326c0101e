Runs 003 and 004: placement in CI, with bad inputs and clean
==============================================================

``make ci-place`` runs synthesis and placement and then ``scripts/check_place.py``. It must fail
on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or a supply
pin without a net. The flow stops on none of these by itself. A constraint that names nothing
is only a warning in synthesis and in layout, the timer reports unconstrained endpoints only when
asked, and the grid was built without complaint with every SRAM's ``VDDARRAY!`` left open.

The target runs through detailed placement. Stopping after global placement would save about
25 s of 2.5 minutes, and the placed DEF is needed for the early sign-off run.

Fix
---

The hook after detailed placement (``flow/place_timing.tcl``) writes the timer's constraint
check (``check_setup -verbose``) and a list of supply pins without a net. Both are empty on a
clean run. The check script reads them, searches the synthesis log and every layout log for an
object that the SDC names and the design lacks, and checks each macro in the placed DEF: placed,
not turned by 90 degrees, inside the core, on the 5 nm grid and clear of every other macro. A
missing log or report fails.

Bad inputs
----------

Run 003 took a copy of ``constraints/func.sdc`` without the output delays of ``soft_*`` and with
one delay on a port ``soft_ack`` that does not exist, and a copy of ``flow/pdn.tcl`` without the
connection of ``VDDARRAY!``::

    make ci-place BUILD=build/ci_bad FUNC_SDC=build/ci_bad/inputs/func.sdc \
      PDN_TCL=$PWD/build/ci_bad/inputs/pdn.tcl

    FAIL  every constraint matches something: 2 lines, such as ["1_synth.log: [WARNING STA-0366]
          port 'soft_ack' not found. ...", 'synthesis: ...']
    FAIL  no unconstrained endpoint, unclocked register or loop: 82 lines, such as
          ['Warning: There are 40 output ports missing set_output_delay.', ...]
    FAIL  every supply pin on a net: 8 lines, such as ['u_code.u_macro VDDARRAY!', ...]
    11 passed, 3 failed

The second line is the synthesis log's warning about the same port. The macro check was tried on a copy of that DEF in which ``u_factor1`` was turned to E and moved
down onto ``u_vector``::

    FAIL  macro u_factor1.u_macro placed legally: rotated (E), off the manufacturing grid
    FAIL  no two macros overlap: u_factor1.u_macro and u_vector.u_macro
    12 passed, 2 failed

Run 004 was the same target on the committed files, and all 14 checks passed.

==========================================  ===============  ===========
Check                                       Run 003 (bad)    Run 004
==========================================  ===============  ===========
Every constraint matches something          FAIL (2 lines)   PASS
No unconstrained endpoint                   FAIL (40 ports)  PASS
Every supply pin on a net                   FAIL (8 pins)    PASS
Macros placed legally, no overlap           PASS (FAIL on    PASS
                                            the edited DEF)
Exit status of ``make ci-place``            2                0
==========================================  ===============  ===========

Early sign-off
--------------

``signoff run signoff/mud_top.toml --early build/mud_top/flow/mud_top_placed.def`` passed the
lock, sdc, constrained and exceptions checks (19, 21 and 3 items) in about a minute, and ended
``SIGNOFF PARTIAL`` with exit 0. The tap rule is not applicable on this kit.

Not checked
-----------

The macro check was seen to fail only on an edited DEF, not on a floorplan that the flow itself
placed wrongly. ``make ci-place`` judges neither timing nor utilization, and leaves the
floorplan rules to ``make check-floorplan``.
