.. ===========================================================================
.. clocking.rst - clock trees of the slice and the top
.. ===========================================================================

==========================
Jacinth-MLS Clock Trees
==========================

Each level builds one tree for each clock from its port, after detailed
placement. A tree starts with a BUFx24 root and branches through BUFx12f
and BUFx8 buffers to leaf clusters of at most 24 sinks within 30 um. Every
tree cell is LVT. The tree is sized for M5 wires (19 ohm/um), since it is
routed on M4 to M6 and mostly on M5, and its root nets carry a rule of
double spacing. The builder is held to a skew of 25 ps and a clock-pin slew
of 60 ps at SS. The settings stand in each level's ``config.mk`` under the
clock tree heading and in ``flow/common/clock_pre.tcl`` and
``clock_post.tcl``.

1 Sinks
=======

The tree builder would put every macro on a macro tree of its own, which
clocks an SRAM well before the registers that talk to it. Before the tree
is built, the clock pins of all macros (SRAMs and, at the top, the four
slices) are therefore taken off the clock net, and they are hung on the
finished tree by rule, as the following table gives.

=================== ================================ ===========================================
Sink                Tree                             Rule
=================== ================================ ===========================================
Flops, latches      built by the tree builder        leaf clusters, balanced
Clock gates         built by the tree builder        the gate's clock pin is a sink of the root
                                                     tree, and its gated clock gets a tree of
                                                     its own, balanced against the free branches
SRAM clock gates    hung after the tree is built     the gate is set at the macro's clock pin and
                                                     drives it through a BUFx8; its clock pin
                                                     takes the tree net whose arrival, plus 0.15
                                                     ps/um of wire, comes closest to the
                                                     registers' mean arrival less the delay from
                                                     the gate's clock pin to the macro's, among
                                                     the nets that keep the gate's clock slew
                                                     within 60 ps
Slice clock pins    hung after the tree is built     a BUFx12f of its own beside the pin, fed
(top)                                                from the tree through a chain of repeaters
                                                     chosen at SS and FF (section 2)
=================== ================================ ===========================================

2 Slice Clock Pins
==================

2.1 Aim and budget
------------------

The SoC times the block flat, with each port budget counted from the mean
clock arrival over every register of the block. The top's own sign-off
counts from the mean over the top's own registers, since the slices enter
it as timing views. The two references agree only while the slices'
registers and the top's own have close mean arrivals at every corner. With
``d`` the slices' mean less the top's, ``N_s`` = 21,044 slice registers
and ``N_t`` = 9,258 top registers on clk_core, the flat reference stands
``w·d`` after the top's own, where ``w = N_s / (N_s + N_t)`` = 0.694. A
positive ``d`` takes ``w·d`` from the hold slack of every output and the
setup slack of every input in the flat top, and a negative ``d`` takes it
from the hold of the inputs and the setup of the outputs.

The budget on ``d`` follows from the top's own port margins at FF, where
hold is tightest. On 2.2's top the flat port slacks differed from the
top's own by the shift (26 ps at FF) and, on the outputs, by up to a
further 28 ps (flat22-05). That part is clock reconvergence credit, since
the flat session's reference register, picked by the constraints among all
29,270 registers, shares less of the tree with the output registers than
the top's own reference does. The inputs lost 6 ps so. With the views'
tolerance of 5 ps and the smallest output hold margin of 2.2's top at FF
(41.8 ps), a late slice mean may take

    ``0.694 · d`` <= 41.8 - 28 - 5 = 8.8 ps, so ``d`` <= 12 ps.

An early one may take ``0.694 · |d|`` <= 24.9 - 6 - 5 = 13.9 ps from the
smallest input hold margin (descriptor inputs), or 20 ps, so the late side
binds. SS has margins twice as large and takes the same budget. The budget
is therefore 12 ps either way at SS and at FF. ``check-arrivals`` measures
``d`` on the flat top at both corners and fails past it, and gives each
slice's own offset and the port registers of each interface as well.

2.2 Rule
--------

The slice's own insertion is measured on the routed slice at SS and FF
(``flow/jacinth_mls/slice_insertion.tcl``): the mean arrival of its 5,261
clk_core registers from its clock pin, midway between early and late, with
the pin driven by a BUFx12f, 184.9 ps at SS and 113.1 ps at FF. Each slice
pin is then driven by a BUFx12f set beside it, so that the tree carries no
long wire to the pin. The buffer's input takes a chain of 0 to 4 BUFx12f
repeaters from one of the latest tree nets that still arrive ahead of the
target, the clock port's own net among them. The first repeater stands at
the net's driver and the others are spaced evenly towards the pin. Every
chain is measured in turn at both corners, and the one with the smaller of
the larger misses of SS and FF is kept. Repeaters scale with the corner as
the trees' own buffers do, where a long wire alone does not.

No slice can be clocked earlier than through the shortest chain from the
port that keeps the clock slew within 60 ps. Where that is still later than
the top's own registers, the top's tree is delayed at its root by BUFx4s
until every slice can meet it with 5 ps in hand, and the slices branch off
ahead of that delay.

The chains are chosen on the placement's estimate, which holds for the
chains' own wires within a few ps but not for the top's own tree below its
root net: how much later that routes than estimated depends on how the
nets around the root are routed, 30 ps at SS and 26 ps at FF on the 2.5
top (layout25-05). So the rest is set on the routed top, by two ECOs that
touch no net of the top's tree.

The chain ECO (``flow/jacinth_mls/eco_chain.tcl``) times the routed top on
extracted parasitics and sets 0 to 6 BUFx12f delay buffers in series just
ahead of each slice's pin buffer. Each count is judged as the slice's
routed arrival plus the delay that the count adds on the estimate, which
holds there since the buffers stand within a few um of each other, and the
count with the smaller of the larger misses of SS and FF is kept where it
gains at least 1 ps. The chain's last net keeps its ends within a few um
and is routed again. On the 2.5 top the routed slices came within 2.7 ps
of the figures that the ECO predicted (layout25-08).

The clock ECO (``flow/jacinth_mls/eco_clock.tcl``) then resizes the
repeaters of each chain after its first, the delay buffers and the pin
buffer (BUFx2 to BUFx24). It keeps the single resize that brings the slice
closest to the top's own registers at both corners, takes the top's mean
again, and repeats up to four times. The chain's first repeater keeps its
size, so that the tree net that it hangs on is not routed again. The clock
ECO routes the touched nets again before the hold ECO, and the clock and
hold ECOs then run a second time, since the hold cells and the new routes
move the slices by a few ps. The hold ECO keeps every clock buffer in place
while it legalizes its own cells.

3 Clock Gates
=============

The slice holds 238 ICGx1 gates and the top 88, each behind the clock-gate
wrapper of the RTL. Each SRAM macro also has a gate of its own in its
wrapper (two in each slice and four at the top), which opens on the macro's
enable (Jacinth-MLS Specification, section 6.1). Each gate's enable is
timed by the clock-gating check at the gate, and its test enable is driven
by ``scan_en``, so that the gated registers shift in scan. The gates take
the clock about 100 to 170 ps ahead of the last register, which the skew
reports count but which is the delay of the gated branch below them.

4 Balance of the Scan Clocks
============================

In scan shift clk_core and clk_fabric run from the one test clock, and the
paths between them, through the configuration bridge's synchronizers and
the lockups of the chains, are timed as synchronous. The clk_fabric tree is
far smaller than clk_core's, so each clock that reaches scan flops and
arrives earlier than the main clock (the one with most registers) gets a
chain of BUFx4 at its port until its registers' mean arrival is within
10 ps of the main clock's. Unbalanced, clk_fabric arrives about 170 ps
early, and hold in shift misses by 263 ps from ``u_ahb.req`` into the
core's request synchronizer. In functional mode the two clocks are unrelated, and
the crossings are bounded with the clock latency left out, so the delay
costs nothing there. The TAP's clock reaches no scan flop and keeps its
short tree.

5 Constraints After the Tree
============================

The flow's own repair after the tree is skipped. Once the macros are hung
on the tree, the level's flow constraints are read again with the tree
marked as built, so that each port budget counts from the registers' mean
arrival, and timing is then repaired at the slow and the fast corner and
the design placed again.

6 Results
=========

The trees as built are given in the following table (slow corner, before
routing).

=============== ============ ============= ========== ================ ============
Level           Clock        Latency (ps)  Skew (ps)  Slew at a        Wire (um)
                                                      register (ps)
=============== ============ ============= ========== ================ ============
mls_slice       clk_core     206 to 225    19         61               15,864
jacinth_mls     clk_core     269 to 284    15         37               32,659
jacinth_mls     clk_fabric   63 to 65      2          21               135
jacinth_mls     tck          208 to 211    3          17               576
=============== ============ ============= ========== ================ ============

The table gives the trees as the builder left them. The balance of
section 4 then delayed the clk_fabric root by 12 BUFx4, to a mean arrival
of 374 ps against 364 ps for clk_core (rel24-01).

In sign-off the slice's registers arrived at 201 ps (SS) with 25 ps of
skew and a clock-pin slew of 39 ps at TT.
