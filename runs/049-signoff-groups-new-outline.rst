Run 049: sign-off groups on the release 1.1 layout of the new outline
=====================================================================

The timing ECO's layout of run 048 (RTL of commit d4332c9, the frozen RTL of release 1.1
before the despreader's fix of run 045; die 2,613.12 x 1,746.36 um) was put through the
sign-off groups that run 048 had left out, except DRC, in one run with six threads:
``signoff run signoff/mud_top.toml -j 6 --only
equiv,rtl,structure,crossings,power,ir,lvs,parasitics,sdc,constrained,exceptions,corners``.
The RTL that sign-off read was that of the working tree at the time, commit d50d8ca, which still
held the engine's narrowed registers of commit 0f2b683 and the despreader's fix.

=============  ============  =========================================================
group          result        figures
=============  ============  =========================================================
structure      6 of 6
crossings      7 of 7        430 crossings, mode func; mode shift not searched
equiv          6 of 6        placed against routed netlist, scan held off
parasitics     3 of 3
corners        12 of 12
power          4 of 4        53.3 mW on the workload (clock tree 15.3 mW)
constrained    19 of 19
exceptions     3 of 3
sdc            21 of 21
ir             2 of 2        0.089% on VDD, 0.054% on VSS, fed on every TopMetal1 pin
lvs            12 of 12      1,230 s; the SRAMs are the kit's black boxes
rtl            5 of 6        fails: 4,456 of 9,211 registers' next states differ
=============  ============  =========================================================

The ``rtl`` check failed with 2,196 registers of the RTL and 2,196 of the netlist without a
partner (lane state and bias fields on the RTL side, the despreader's ``write_slot`` and the
engine's ``factor_enable`` on the netlist side)::

    fail registers: 4456 of 9211 registers' next states differ from the RTL: g_corr[0].u_corr_arbiter.memory_address[0], ...

The RTL it read was not the RTL of the netlist (it held the narrowed registers, which change
the register names and widths that the check pairs), so this run does not decide whether the
check passes on release 1.1. It was run again on the same layout with the RTL as it now stands
(commit 80f1ef9: the engine of the freeze and the despreader's fix, which changes no cell), with
``--only rtl``, and passed::

    PASS  rtl          7 of 7 items passed, 1174 s
            note: not a full proof: 2569 of 35834 compare points rest on 20000 random cycles (u_corr_estimator.count_before[0], ...)

So the failure came from the mismatched RTL, and the register check holds on release 1.1 with
2,569 of its 35,834 compare points resting on random simulation, as on release 1.0.1.

Not run: DRC, the bench and gate simulation on this layout's netlist, the hand-off views and the
project's own checks after routing.
