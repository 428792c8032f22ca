.. ===========================================================================
.. layout-2.3.rst - run record of the release 2.3 top layouts
.. ===========================================================================

==============================
Release 2.3 Layouts
==============================

1 Cause
=======

Release 2.2 signs off at both levels, but its flat top missed hold at FF by
8.1 ps at ``out1_data[75]`` and 311 other output bits, where the top's own
sign-off gives the same paths +26 ps and more. The flat sessions of
release 2.2's layouts, run again with the check of this release (flat22-05,
arrivals from ``check-arrivals``), show the cause in the clock tree.

================ ======== ============ ============== ================
Corner           Top (ps) Slices (ps)  Slices less    Block mean less
                                       top (ps)       top (ps)
================ ======== ============ ============== ================
SS               337.8    383.6        +45.9          +31.4
FF               213.3    254.4        +41.1          +28.1
================ ======== ============ ============== ================

Up to 2.2 each slice's clock pin was hung straight on a net of the top's
tree, chosen from SS arrivals and the slice's insertion delay read from its
slow view. The nets chosen reached the pins over up to 130 um of wire, with
clock slews of 50 to 220 ps at the slice pins (top sign-off, SS), so the
slices' own trees ran late, and each slice hung on a branch of the top's
tree also loaded it. The flat reference, the mean over all 29,270
clk_core registers, then stood 28 ps after the top's own at FF. The
outputs lost that shift and up to 28 ps more of clock reconvergence credit
(Jacinth-MLS Clock Trees, section 2.1), which took ``out1_data[75]`` from
+41.8 ps to -8.1 ps.

2 Runs
======

Every layout ran on four threads, and the slice is 2.2's throughout. The
attempts are given in the following table. Misses are the slices' mean
register arrival less the top's own registers' at SS and FF; the
placement-estimate figures are the flow's own at the tree, the routed ones
come from the flow's extraction (``make arrivals-top``) unless marked.

======= =============================================== ===================================================
Run     Change                                          Outcome
======= =============================================== ===================================================
b01     a BUFx12f at each slice pin, its input on the   at the tree: -16.3/-5.2, +24.4/+18.5, +14.8/+11.7,
        tree net with the best estimated miss at SS     +22.5/+18.5 ps; the tree offers root nets or
        and FF; slice insertion measured on the         level-2 nets only, 30 to 40 ps apart; the top's
        routed slice (179.0 ps SS, 112.1 ps FF)         registers came 22 ps earlier (SS) once no slice
                                                        loaded the tree; not routed
b02     a chain of 0 to 3 BUFx12f at the driver of      at the tree: +2.4/+4.8, +4.5/+4.4, +4.3/+6.1 ps;
        each of the four latest early nets, each        u_slice3, 149 um from the root, stopped: no chain
        measured in turn                                within 60 ps of slew (FLW-0949)
b03     repeaters spaced evenly to the pin, 0 to 4,     at the tree: within 5 ps at both corners; after
        the port's own net a candidate                  global routing -37.5/-28.7 ps, an estimate that
                                                        read 2.2's own top 34/24 ps late against its
                                                        routed figures; routed: -8.2/-5.9 ps, each slice
                                                        -3.1 to -14.9 ps; flat top at least 0 everywhere
b04     clock ECO on the routed top: one repeater of    predicted within 3 ps; routed -1.2/-3.5 ps, each
        each chain resized in the timer on extracted    slice -5.2 to +0.3 ps
        parasitics, nets routed again
b05     b04 on the 2.3 netlist (identity registers),    the new placement gave a faster tree (register
        which takes a new top placement                 mean 311 ps against 354, SS, estimate): u_slice0
                                                        and u_slice3 could not be clocked early enough
                                                        from the port (+34.4 and +23.5 ps at best);
                                                        routed +35.7/+24.9 ps at u_slice0; the ECO only
                                                        trims
b06     the top's tree delayed at its root where a      root delayed by 2 BUFx4 (48.2 ps at SS for 39.4
        slice's earliest chain is late, with 5 ps in    asked); at the tree within 7 ps; ECO resized the
        hand                                            chains of u_slice0 and u_slice3; routed +0.3/+3.0
                                                        ps, with sign-off parasitics -5.0/+0.2 ps
                                                        (flat23-b06); flat top at least 0 everywhere
b07     b06 with the chain nets named apart from their  the same chains, root delay and ECO as b06;
                                                        released (section 3)
        buffers, which the sign-off's netlist reader
        refused
======= =============================================== ===================================================

The ECO of b04 and b06 is a scripted stage of the flow
(``flow/jacinth_mls/eco_clock.tcl``), run on every routed top before the
hold ECO. No hold buffer was set at a port.

3 Result
========

The released layout is b07, rebuilt bit for bit by the release run. Its
mean clock arrivals on the flat top with the sign-off's parasitics
(``check-arrivals``) are given in the following table, beside 2.2's.

================ ============ ============ ============ ============
Figure           2.2 SS       2.2 FF       2.3 SS       2.3 FF
================ ============ ============ ============ ============
Top's registers  337.8 ps     213.3 ps     351.7 ps     211.4 ps
Slices'          383.6 ps     254.4 ps     346.8 ps     211.6 ps
Slices less top  +45.9 ps     +41.1 ps     -5.0 ps      +0.2 ps
Each slice       +22.8 to     +20.1 to     -8.7 to      -0.4 to
less top         +59.5 ps     +60.0 ps     -1.2 ps      +1.1 ps
Block mean       369.1 ps     241.4 ps     348.3 ps     211.5 ps
================ ============ ============ ============ ============

The flat top's worst port slacks by interface in func, against the top's
own sign-off, are given in the following table (2.2 from flat22-05, 2.3
from the release run). Shift, capture and bist give the same port
figures, since they share the budgets.

========== ================ =================== ===================
Interface  Check at FF      2.2 flat (top)      2.3 flat (top)
========== ================ =================== ===================
desc       input hold       48.1 (24.9) ps      18.4 (18.9) ps
desc       output hold      51.0 (105.2) ps     100.7 (129.4) ps
fb         input hold       53.9 (27.8) ps      24.3 (23.9) ps
fb         output hold      -1.8 (52.4) ps      31.5 (51.1) ps
out        input hold       59.5 (33.5) ps      26.9 (26.3) ps
out        output hold      -8.1 (41.8) ps      18.2 (33.9) ps
st         input hold       54.7 (28.7) ps      22.9 (22.4) ps
st         output hold      55.1 (109.3) ps     109.5 (129.1) ps
scan       output hold      8.3 (62.4) ps       54.5 (74.1) ps
ahb, jtag  every check      equal within 0.1    within 5.6 ps
========== ================ =================== ===================

With the slices' mean on the top's, the inputs' flat slacks equal the
top's within 2 ps at FF, where 2.2's gained the 26 ps shift. The outputs
still fall short of the top's own by 16 to 29 ps at FF (37 to 48 ps at
SS), as 2.2's did beyond the shift: the flat session's reference register
shares less of the tree with the output registers, so those paths earn
less clock reconvergence credit. Every port is at least +18.2 ps flat.

The top's tree came out as given in the following table (the release
run's sign-off).

=============================== =============== ===============
Figure                          2.2             2.3
=============================== =============== ===============
Hold buffers at the tree        3,329           959
Worst setup and hold, top       +73.0, +9.1 ps  +53.5, +9.2 ps
Power with the slices, SS       90.51 mW        90.01 mW
Static drop, top, VDD and VSS   1.25%, 1.31%    1.47%, 1.61%
=============================== =============== ===============

4 What was not done
===================

The chain choice before routing works on estimated wires, which put the
routed slices up to 15 ps off (b03), so the routed ECO is needed to come
within a few ps. The global-route estimate was not used to judge the
clock, since it read 2.2's routed top 34 ps late at SS. The top's base
layers keep 2.2's outline, macro places, pin plan and power grid; the 560
spare cells keep their groups and masters, moved by 1.3 um on average and
15.4 um at most by the new placement (base23-01).
