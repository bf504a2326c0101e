Run 043: what the crossing checks searched, by mode
====================================================

The README's table said the crossing check covers both modes, and its open items said that mode
shift was not searched. signoff/mud_top.toml lists two entries for the resets, scheme reset in
mode func and scheme other in mode shift, and the limits list no crossing. A sign-off run
``--only crossings -v`` on the layout of run 040 gave::

    PASS  crossings    7 of 7 items passed, 63 s
            pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
            pass unlisted/func: 0 crossings with no [[crossing]] entry
            pass reset/rst_n: 5 crossings
            pass other/rst_n: 0 crossings
            pass static/ring_in_node: 350 crossings
            pass synchroniser/u_config_crossing.request_toggle: 5 crossings
            pass qualified/u_config_crossing.held_enable: 70 crossings
            note: mode shift only shifts scan chains, and was not searched

All 430 rows of its crossings.tsv are in mode func. Sign-off read the shift SDC and searched no
further, so the entry for shift (scheme other) matched nothing.

``make crossing-check`` simulates the RTL of ``config_crossing`` with the ring-alive synchronizer
and the two reset synchronizers, whose ``scan_mode`` inputs are tied low, so it runs in mode func
only. It passed with 835 phases of the ring reset, 395 ending on the old configuration and 440
on the new.

The README's row now states this, and the open item no longer repeats it. Neither check covers
mode shift, in which ``scan_mode`` takes the reset synchronizers out of the reset path.
