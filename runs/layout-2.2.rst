.. ===========================================================================
.. layout-2.2.rst - run record of the release 2.2 layouts
.. ===========================================================================

==============================
Release 2.2 Layouts
==============================

1 Cause
=======

Release 2.2 carries one power measure, a clock gate in front of each SRAM
macro (Jacinth-MLS Specification, section 6.1). The gate is an ICGx1 in
the SRAM wrapper, opened by the collar's macro enable and by ``scan_en``.
Up to release 2.1 the flow took every macro clock pin off the clock net
before the tree was built and hung it afterwards on the register leaf net
nearest the pin (Jacinth-MLS Clock Trees, section 1). With the gate in
front, the macro's clock net is the gate's output, which holds no register,
so the flow had to learn to hang the gate instead. The rest of the flow,
the constraints, the outline, the macros' places, the power grid and the
spare cells are 2.0's.

2 Runs
======

Every layout ran on four threads, the slice from synthesis to its views in
1 to 1.5 minutes and the top from placement to GDS in 3.5 to 5 minutes.
The attempts are given in the following table. Slack is the sign-off
command's worst figure over all modes and corners (``--only`` runs, own
output folders), and the gate delay is from the gate's clock pin to the
macro's at SS.

======= =============================================== ===================================================
Run     Change                                          Outcome
======= =============================================== ===================================================
a01     RTL with the gates; clock pins held as in 2.0   slice tree stopped: no register leaf below the
                                                        gated macro clock (FLW-0941)
a01b    the gate's clock pin held off the tree and      slack passes, slew 370 ps at u_policy's gate
        hung on the register leaf nearest it, then      output (limit 320 ps); the gate stood 31 um from
        on the tree net that meets the registers'       its macro and drove 25 fF with the smallest gate,
        mean arrival                                    153 and 196 ps of gate delay
a02     a BUFx8 at each macro clock pin                 u_policy's gate delay still 119 ps, the wire from
                                                        the gate 31 um away
a03     each gate moved to its macro's clock pin        slice passes slack, electrical and clocks (setup
                                                        +116.4 ps, hold +6.8 ps), gate delay 65 ps,
                                                        14.30 mW; top passes slack (+43.2 ps, +6.6 ps),
                                                        but bank 3's gate hung on a net far up the tree
                                                        and met 356 ps of slew at its clock pin
a04     the gate takes the best fitting tree net whose  both levels pass slack and electrical (top +73.9
        slew at the gate stays within 60 ps             ps, +7.6 ps); the slice's whole sign-off failed
                                                        routing and DRC: the router left 7 M4 spacing
                                                        faults between the scan-out nets, whose pins the
                                                        pin placer had packed at 96 nm in a new order
a05     every pin of both levels on its 2.0 shape from  slice routes clean; see section 3
        a pin plan written from 2.0's routed DEFs
======= =============================================== ===================================================

Run cg-01 was a synthesis trial of clock gates inferred for registers with
an enable (measure P2), with ICGx1 freed for the synthesizer. It found 26
gates for 151 bits in the slice and 164 gates for 1,027 bits at the top,
84 of which kept their multiplexer. Every inferred gate took ``scan_en`` on
its test enable. The trial was not laid out (Jacinth-MLS Specification,
section 6.1).

3 Sign-off of a05
=================

a05 is the layout of release 2.2. Both levels passed the whole sign-off
with ``--record`` (so-dev-slice-2.2 and so-dev-top-2.2), and the release
run rel22-01 rebuilt it from a clean clone (run record Release 2.2). The
slack that the change traded, and the worst paths after it, are given in
the following table (SS for setup, FF for hold, 5% OCV).

=========== ===== ========== ========== ===============================================================
Level       Check 2.0        2.2        Worst path in 2.2
=========== ===== ========== ========== ===============================================================
mls_slice   setup +58.3 ps   +44.3 ps   ``f_length[0]`` to ``u_predict.m1_low[82]``, the predictor's
                                        first multiplier stage (2.0: ``f_cost[49]`` to
                                        ``u_predict.m1_high[79]``)
mls_slice   hold  +8.0 ps    +8.8 ps    scan link ``u_predict.m2_flow[2]`` to ``u_predict.a_handle[8]/SI``
                                        at FF
jacinth_mls setup +53.5 ps   +73.0 ps   ``u_tracker.g_bank[2].u_bank.update_ahead_base[0]`` to the
                                        bank macro's ``wd_in[14]`` (2.0: bank 1's read data to its
                                        own write data)
jacinth_mls hold  +9.4 ps    +9.1 ps    scan link inside crossbar queue 3's entry 1
=========== ===== ========== ========== ===============================================================

The slice's worst path is not an SRAM path, and the predictor's first
multiplier stage was the worst path of 2.0 as well. No gate or macro
lies on it, and its 14 ps were lost in the new placement. At the top, 2.0's worst
path, a bank's read data to its own write data, is no longer the worst.
The top grew by 293 um2 of cells and 8% of wire (652,397 um against
602,114), with 0.24 mW more in its clock tree and 0.18 mW more SLVT
leakage. The cause of the growth was not traced.
