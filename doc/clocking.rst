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
(from 2.2)                                           drives it through a BUFx8; its clock pin
                                                     takes the tree net whose arrival, plus 0.15
                                                     ps/um of wire, comes closest to the
                                                     registers' mean arrival less the delay from
                                                     the gate's clock pin to the macro's, among
                                                     the nets that keep the gate's clock slew
                                                     within 60 ps
SRAM clock pins     hung after the tree is built     the register leaf net nearest the pin
(up to 2.1)
Slice clock pins    hung after the tree is built     the tree net whose arrival, plus 0.15 ps/um
(top only)                                           of wire to the pin, comes closest to the
                                                     top registers' mean arrival less the slice's
                                                     own insertion delay
=================== ================================ ===========================================

The slice's insertion delay is read from its slow timing view
(``max_clock_tree_path`` of the clock pin, 179 ps at SS), so that the
slice's registers are clocked with the top's own. An SRAM on a register
leaf is clocked within a few picoseconds of the registers beside it.

2 Clock Gates
=============

The slice holds 204 ICGx1 gates and the top 84, each behind the clock-gate
wrapper of the RTL. From release 2.2 each SRAM macro has a gate of its own
in its wrapper (two in each slice and four at the top), which opens on the
macro's enable (Jacinth-MLS Specification, section 6.1). Each gate's enable is timed by the clock-gating check
at the gate, and its test enable is driven by ``scan_en``, so that the
gated registers shift in scan. The gates take the clock about 100 to 170 ps
ahead of the last register, which the skew reports count but which is
the delay of the gated branch below them.

3 Balance of the Scan Clocks
============================

In scan shift clk_core and clk_fabric run from the one test clock, and the
paths between them, through the configuration bridge's synchronizers and
the lockups of the chains, are timed as synchronous. The clk_fabric tree
is far smaller than clk_core's, so each clock that reaches scan flops and
arrives earlier than the main clock (the one with most registers) gets a
chain of BUFx4 at its port until its registers' mean arrival is within
10 ps of the main clock's. Without it clk_fabric arrived 170 ps early, and
hold in shift missed by 263 ps from ``u_ahb.req`` into the core's request
synchronizer. In functional mode the two clocks are unrelated, and the
crossings are bounded with the clock latency left out, so the delay costs
nothing there. The TAP's clock reaches no scan flop and keeps its short
tree.

4 Constraints After the Tree
============================

The flow's own repair after the tree is skipped. Once the macros are hung
on the tree, the level's flow constraints are read again with the tree
marked as built, so that each port budget counts from the registers' mean
arrival, and timing is then repaired at the slow and the fast corner and
the design placed again.

5 Results
=========

The trees as built are given in the following table (slow corner, before
routing).

=============== ============ ============= ========== ================ ============
Level           Clock        Latency (ps)  Skew (ps)  Slew at a        Wire (um)
                                                      register (ps)
=============== ============ ============= ========== ================ ============
mls_slice       clk_core     208 to 224    16         62               12,484
jacinth_mls     clk_core     295 to 309    14         35               33,943
jacinth_mls     clk_fabric   128 to 130    2          16               301
jacinth_mls     tck          63 to 64      1          21               139
=============== ============ ============= ========== ================ ============

At the top the four slices' clock pins took tree nets at 114 to 185 ps, for
targets of 126 to 161 ps. Each slice that is hung on the tree loads it, so
the registers' mean arrival rose from 318 to 353 ps while the four were
hung one after the other, and the last targets were set from a mean that
the later slices moved again.

The table gives the trees as the builder left them. The balance of
section 3 then delayed the clk_fabric root by 11 BUFx4, to a mean arrival
of 353 ps against 344 ps for clk_core (route-top-10).

In sign-off the slice's registers arrived at 186 ps (SS) with 22 ps of
skew and a clock-pin slew of 40 ps at TT.
