.. ===========================================================================
.. power-2.0.rst - where release 2.0's power goes
.. ===========================================================================

=========================================
prof20-01: Power Profile of Release 2.0
=========================================

Release 2.0 draws 16.99 mW in each ``mls_slice`` and 105.11 mW in
``jacinth_mls`` with its four slices, in the sustained duplicate-heavy run
(bench ``dup_heavy``, 4,244 to 15,363 ns) in mode func at SS. This record
splits both figures by the sign-off command's power groups, by unit and by
cell class, and gives the clock gating and the use of the SRAM macros in
that window.

1 Runs
======

The profile reads the power check of one sign-off run per level. The runs
are given in the following table. The power-only top run counts each slice
at its own run's 16.99 mW.

================== ============ ================================================= ===========================================
Run                Level        Folder                                            What ran
================== ============ ================================================= ===========================================
prof20-01          mls_slice    ``build/prof20/mls_slice``     power check alone on the 2.0 layout, 325 s
prof20-01          jacinth_mls  ``build/prof20/jacinth_mls``   power check alone on the 2.0 layout, 396 s
signoff-slice-2.0  mls_slice    ``build/signoff/mls_slice``    whole sign-off, SIGNOFF PASS
signoff-top-2.0    jacinth_mls  ``build/signoff/jacinth_mls``  whole sign-off, SIGNOFF PASS
================== ============ ================================================= ===========================================

The runs were made in a checkout of release 2.1's commit, whose build
folder held the 2.0 layouts rebuilt bit for bit, so ``build/`` below is
that checkout's. Every figure of this record comes from the two prof20-01
folders: their
``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``, the
Liberty list and clocks of their ``power`` folder, and the released
netlists ``build/mls_slice/final.v`` and
``build/jacinth_mls/final.v`` (sha256 ``5b26bb27b7b9``
and ``0714eee1fca1``, the start of eco21: Identity ECO of the 2.0 Top,
section 1). The slices' internal, switching and leakage power at the top
are those of the slice's prof20-01 run. The power-only runs read the 2.0
layouts (final.def ``9133be295249`` and ``8a2729cbc184``) and reproduce the
whole runs exactly. Their ``instances.tsv`` and ``activity.tcl`` are equal
byte for byte to those of signoff-slice-2.0 and signoff-top-2.0, and
``scripts/power_profile.py --compare`` reads no difference in any group,
unit, class or macro between signoff-top-2.0 and prof20-01.

The profiles were written by ``scripts/power_profile.py`` with the
following commands.

.. code-block:: text

   python3 scripts/power_profile.py --run prof20-01 build/prof20/mls_slice \
       build/mls_slice/final.v --out build/profile/power-2.0-slice.rst
   python3 scripts/power_profile.py --run prof20-01 build/prof20/jacinth_mls \
       build/jacinth_mls/final.v \
       --child prof20-01 mls_slice build/prof20/mls_slice \
       --expand u_tracker --expand u_xbar --out build/profile/power-2.0-top.rst

The full profiles list every clock gate. With ``--compare`` and two
``--run`` options the script sets a later release beside these runs by
group, unit, class, flavour, clock gating and macro, in mW and percent.

2 Groups
========

The groups of the power check are given in the following table, in mW.

=============== ============= ======= ============= =======
Group           mls_slice     Share   jacinth_mls   Share
=============== ============= ======= ============= =======
Total           16.993        100.0%  105.107       100.0%
Internal        8.495         50.0%   18.174        17.3%
Switching       1.880         11.1%   5.088         4.8%
Leakage         0.619         3.6%    1.872         1.8%
Clock           1.341         7.9%    3.211         3.1%
Sequential      2.746         16.2%   5.295         5.0%
Combinational   1.701         10.0%   6.326         6.0%
Macro           11.205        65.9%   90.276        85.9%
=============== ============= ======= ============= =======

Internal, switching and leakage power cover the level's own cells, those of
``instances.tsv`` (10.993 mW in the slice, 25.134 mW at the top). The macro
group also holds power that ``instances.tsv`` does not carry: the SRAM
estimate of the sign-off configuration's ``power.macro_mw`` (6.000 mW for
the slice's two macros, 12.000 mW for the top's four) and, at the top, the
four slices at their own run's 16.993 mW. The clock, sequential,
combinational and macro groups add up to the total at both levels.

3 Units
=======

A unit is the first level of the instance names, and the second level for
``u_tracker`` and ``u_xbar``. Synthesis keeps the names of registers, clock
gates and macros only, so the logic between them and the flow's buffers
carry no unit. The column "With logic" counts each unnamed cell with the
unit of the nearest register, SRAM, slice or output port that its output
reaches. Every unnamed cell of either level reaches one.

3.1 mls_slice
-------------

The slice's units are given in the following table, in mW.

============================== ======= ========= ========== ========= ======== ===========
Unit                           Cells   Internal  Switching  Leakage   Total    With logic
============================== ======= ========= ========== ========= ======== ===========
SRAM estimate (power.macro_mw) ..      ..        ..         ..        6.000    6.000
u_policy                       1       2.431     0.052      0.129     2.613    2.632
u_cost                         1       2.425     0.038      0.129     2.592    2.607
Clock tree                     568     0.485     0.732      0.046     1.264    1.264
u_predict                      714     0.812     0.090      0.017     0.919    1.500
Slice's own registers          599     0.620     0.063      0.014     0.696    0.995
u_window                       3,120   0.489     0.002      0.084     0.574    0.876
u_select                       270     0.288     0.020      0.006     0.313    0.429
u_feedback                     316     0.184     0.008      0.007     0.199    0.469
Other units (4)                167     0.095     0.001      0.004     0.100    0.143
Synthesized logic              9,328   0.542     0.531      0.106     1.179    ..
Flow's buffers                 2,728   0.106     0.343      0.075     0.523    ..
Output ports                   ..      ..        ..         ..        ..       0.059
Spare, tie, fill and tap cells 23,438  0.018     0.000      0.002     0.020    0.020
============================== ======= ========= ========== ========= ======== ===========

The other units are ``u_march``, ``u_policy_port``, ``u_credit`` and
``u_sweep``. The slice's own registers are those of the stages W to O at
its top level (``w_*``, ``r_*``, ``f_*``, ``backlog``, ``edca`` and the
like). Of the flow's buffers, the repair buffers (``rebuffer*``) draw
0.419 mW.

3.2 jacinth_mls
---------------

The top's units are given in the following table, in mW. Units of four
instances are summed, and the instances differ by less than 1%.

======================================== ======= ========= ========== ========= ======== ===========
Unit                                     Cells   Internal  Switching  Leakage   Total    With logic
======================================== ======= ========= ========== ========= ======== ===========
u_slice0 to u_slice3                     4       33.980    7.518      2.475     67.973   68.639
SRAM estimate (power.macro_mw)           ..      ..        ..         ..        12.000   12.000
u_tracker.g_bank[0] to [3]               696     10.090    0.086      0.533     10.709   11.460
Clock tree                               1,048   1.400     1.696      0.053     3.149    3.149
u_xbar.g_lookahead[0] to [3]             1,792   0.925     0.083      0.044     1.053    2.012
u_xbar.g_queue[0] to [3]                 3,624   0.605     0.025      0.091     0.722    1.345
u_xbar.g_output[0] to [3]                372     0.430     0.038      0.008     0.477    1.458
u_xbar                                   192     0.199     0.010      0.004     0.213    0.570
u_backlog                                804     0.845     0.037      0.018     0.901    1.904
u_link_state                             776     0.725     0.002      0.017     0.743    0.872
u_tracker.g_cancel[0] to [3], u_tracker  404     0.074     0.004      0.010     0.088    0.208
Other units (9) and own registers        798     0.672     0.013      0.018     0.702    1.095
Synthesized logic                        21,808  0.922     0.773      0.276     1.971    ..
Flow's buffers                           26,737  1.237     2.321      0.794     4.352    ..
Output ports                             ..      ..        ..         ..        ..       0.341
Spare, tie, fill and tap cells           77,520  0.050     0.000      0.005     0.055    0.055
======================================== ======= ========= ========== ========= ======== ===========

The slices' internal, switching and leakage power are the groups of their
own run, and their total also holds their SRAM estimate of 6.000 mW each.
The other units are ``u_cfg``, ``u_march``, ``u_bridge``, ``u_ctrl``,
``u_ahb``, ``u_tap`` and the three reset and BIST synchronizers, with the
top's own 179 registers. The crossbar's units draw 5.384 mW with their
logic. Of the flow's buffers, the repair buffers draw 2.424 mW
(``rebuffer*``, 11,510 cells) and the slew and length buffers 1.540 mW
(``load_slew*`` and ``max_length*``, 9,568 cells).

4 Cell classes
==============

Each cell is counted in the first class of the following table that takes
it, in mW. The crossbar, tracker and predictor classes take the registers
of those units and the logic counted with them in section 3, so the
flip-flop class holds the other flip-flops only.

================================================ ======== ======== ======== =========
Class                                            Slice    Slice    Top      Top
                                                 cells    mW       cells    mW
================================================ ======== ======== ======== =========
SRAM macros, Liberty                             2        5.205    4        10.303
SRAM estimate (power.macro_mw)                   ..       6.000    ..       12.000
Slices, each at its own run's power              ..       ..       4        67.973
Clock-tree buffers and inverters                 568      1.264    1,048    3.149
Clock gates (ICG)                                204      0.077    84       0.062
Crossbar decision buffers (g_queue, g_lookahead) ..       ..       16,449   3.319
Tracker without its SRAM                         ..       ..       6,827    1.348
Predictor arithmetic (u_predict and its logic)   3,397    1.500    ..       ..
Other flip-flops                                 4,288    1.825    2,983    3.080
Other sequential (latches)                       6        0.003    ..       ..
Other adders (FAx1, HAxp5)                       77       0.025    587      0.085
Tie, fill, tap and decap cells                   23,258   0.000    77,027   0.000
Other combinational                              9,450    1.095    31,562   3.789
================================================ ======== ======== ======== =========

The clock-tree cells were found by tracing each clock from its port
(``clk`` in the slice, ``clk_core``, ``clk_fabric`` and ``tck`` at the top)
through buffers, inverters and clock gates in the netlist, with the cells'
functions taken from Liberty. All 568 of the slice's tree cells and 1,038
of the top's 1,048 carry the flow's tree names (``clkbuf_``, ``clock_``).
The other 10 are inverters of the ``tck`` tree with synthesized names. The tree
cells and the clock gates draw exactly the report's clock group at both
levels (1.341 and 3.211 mW), and no clock net reaches a pin that is not a
clock pin.

Of the 677 adder cells of the slice, 600 (0.190 mW) belong to the
predictor's arithmetic and 40 to the memory BIST. Of the top's 654 adders,
450 count with the backlog unit, 109 with the memory BIST and 67 with the
tracker. The one lockup latch of the top's scan chain counts with the
tracker's logic.

4.1 Flip-flops
--------------

``instances.tsv`` gives each flop's internal, switching and leakage power,
and the internal power holds the clock pin and the data events together,
so the file alone cannot split them. The clock part was estimated from the
quiet flops, those whose clock toggles and whose other pins never toggle in
the window. Their internal power per clock transition (0.519 fJ for
``SDFHx1``, 0.50 to 0.54 fJ for the other cells) times each flop's clock
toggle rate gives its clock pin's share. Switching is the power of the
output nets. The flip-flops of every class are split in the following
table, in mW.

============ ======= ====== =========== =============== =========== ========= =======
Level        Flops   Quiet  Clock pin   Data internal   Switching   Leakage   Total
============ ======= ====== =========== =============== =========== ========= =======
mls_slice    5,002   605    1.786       0.648           0.182       0.127     2.743
jacinth_mls  9,415   2,002  4.017       0.829           0.212       0.227     5.294
============ ======= ====== =========== =============== =========== ========= =======

The top's six ``SDFHx2`` flops have no quiet flop and are not split (0.010
mW in all).

4.2 Threshold flavours
----------------------

Leakage by threshold flavour is given in the following table, in mW. The
cell counts leave out the tie, fill, tap and decap cells. No RVT cell is
used at either level.

============ ============ ========= ============ ========= ============
Flavour      Slice cells  Slice mW  Top cells    Top mW    Share at top
============ ============ ========= ============ ========= ============
LVT          16,916       0.279     52,739       0.706     16.2%
SLVT         1,074        0.082     6,801        0.651     15.0%
SRAM macros  2            0.258     4            0.516     11.9%
Slices       ..           ..        4            2.475     56.9%
============ ============ ========= ============ ========= ============

The slices' leakage is that of their own run and lies outside the top's
leakage group. The shares at the top are of the sum of the rows, 4.347 mW.

5 Clock gating
==============

The flip-flops whose clock pin is fed through a clock gate (``ICGx1``)
rather than straight from the tree are given in the following table.

============ =========== ============== ============== ============
Level        Clock       Flip-flops     Behind a gate  Gated share
============ =========== ============== ============== ============
mls_slice    clk_core    5,002          3,091          61.8%
jacinth_mls  clk_core    9,250          6,400          69.2%
jacinth_mls  clk_fabric  109            0              0.0%
jacinth_mls  tck         56             0              0.0%
============ =========== ============== ============== ============

The clock gates are grouped by name in the following table, with the
lowest and highest static probability of the enable pin ``ENA`` in the
window and the mean share of clock edges that the gates pass (GCLK toggles
over CLK toggles). The test enable ``SE`` of every gate is low throughout
the window.

================================================================ ====== ====== ================= ======= ======
Gates                                                            Count  Flops  ENA               Passed  mW
================================================================ ====== ====== ================= ======= ======
``u_window.g_entry[N].g_lane[N].u_lane_gate.u_gate``             160    2,560  0 to 0.0093       0.0043  0.061
``u_window.g_entry[N].u_tag_gate.u_gate``                        40     320    0                 0       0.014
``u_feedback.u_evict_gate.u_gate``                               1      113    0                 0       0.000
``u_policy_port.u_posted_gate.u_gate``                           1      40     0                 0       0.000
``u_policy_port.u_read_gate.u_gate``                             1      32     0                 0       0.000
``u_feedback.u_missed_gate.u_gate``                              1      26     0                 0       0.000
``u_xbar.g_queue[N].u_fifo.g_entry[N].u_gate.u_gate``            32     3,552  0.0669 to 0.0675  0.0672  0.018
``u_xbar.g_lookahead[N].g_entry[N].u_gate.u_gate``               16     1,776  0.3028 to 0.5344  0.4384  0.020
``u_xbar.g_output[N].u_gate.u_gate``                             4      368    1                 1       0.007
``u_tracker.g_bank[N].u_bank.u_queue.g_entry[N].u_gate.u_gate``  16     352    0.0706 to 0.0739  0.0726  0.009
``u_tracker.g_cancel[N].u_queue.g_entry[N].u_gate.u_gate``       16     352    0.0397 to 0.0478  0.0440  0.008
================================================================ ====== ====== ================= ======= ======

The first six groups are those of one slice and the others those of the
top. In this window the tag, eviction, miss and policy-port gates of the
slice never open, so 531 of its flops take no clock edge, and the lane
gates of ``u_window`` pass 0.43% of the edges. The four output gates of the
crossbar have their enable high throughout, so their 368 flops take every
edge.

6 SRAM macros
=============

Each macro's clock and chip enable in the window are given in the
following table. The clk pin's power is the macro Liberty's clk internal
energy (1.345 pJ per transition, rise and fall alike, with no condition on
``ce_in``) times the clk toggle rate.

============================================= ================ ======== ============== ========== ========== =========
Macro                                         Cell             ce_in    clk toggles/s  clk pin    Internal   Total
============================================= ================ ======== ============== ========== ========== =========
``u_cost.u_macro`` (slice)                    fakeram_256x64   0.5397   1.7985e9       2.419      2.425      2.592
``u_policy.u_macro`` (slice)                  fakeram7_256x32  0.5397   1.7985e9       2.419      2.431      2.613
``u_tracker.g_bank[0].u_bank.u_sram.u_macro`` fakeram_256x64   0.5650   1.7985e9       2.419      2.428      2.575
``u_tracker.g_bank[1].u_bank.u_sram.u_macro`` fakeram_256x64   0.5873   1.7985e9       2.419      2.429      2.576
``u_tracker.g_bank[2].u_bank.u_sram.u_macro`` fakeram_256x64   0.5912   1.7985e9       2.419      2.429      2.575
``u_tracker.g_bank[3].u_bank.u_sram.u_macro`` fakeram_256x64   0.5779   1.7985e9       2.419      2.429      2.576
============================================= ================ ======== ============== ========== ========== =========

``ce_in`` is the static probability, the power columns are in mW and the
total holds each macro's 0.129 mW of Liberty leakage. The clk rate is that
of the run's 1.112 ns clock. The 3.0 mW per macro of ``power.macro_mw``
come on top of these totals.

7 Where the power goes
======================

The SRAM macros take most of the power. With the estimate of
``power.macro_mw``, the four banks of the top and the eight macros of the
slices draw 67.12 mW of the 105.11 mW (63.9%), of which 36.00 mW is the
estimate and 29.03 mW the Liberty energy of the clk pins. The clk pin
accounts for all but 6 to 12 uW of each macro's Liberty internal power, so
the macros' power hardly depends on ``ce_in`` in this model.

Clocking of the logic comes next. The clock trees and gates draw 8.57 mW
(3.21 mW at the top, 1.34 mW in each slice) and the clock pins of the
flip-flops an estimated 11.16 mW (4.02 mW at the top, 1.79 mW in each
slice). Switching is the larger part of the tree cells' power at both
levels (1.696 of 3.149 mW at the top, 0.732 of 1.264 mW in the slice).

The remaining 18.25 mW (17.4%) is the data side of the logic and its
leakage. Counted by unit with their logic and their flops' clock pins
(section 3), the predictor is the largest unit of the slice (1.50 mW),
ahead of the slice's own registers (1.00 mW) and ``u_window`` (0.88 mW).
At the top the crossbar draws 5.38 mW, the backlog unit 1.90 mW and the
tracker without its SRAM 1.35 mW. The flow's repair and slew buffers draw
3.96 mW of the 14.83 mW that the cells of the top other than its SRAMs
draw. Leakage is 4.35 mW in all (4.1%, SRAM and slices included), and the
6,801 SLVT cells of the top leak nearly as much as its 52,739 LVT cells.

8 Limits of these figures
=========================

- The activity comes from a simulation without cell delays, so glitch
  power is left out, as the power check notes.
- The SRAM power is an estimate, as the power check notes. The macros'
  Liberty charges its clk energy on every edge, and ``power.macro_mw``
  adds 3.0 mW per macro. The SRAM shares of section 7 carry that estimate.
- The units' "With logic" column assigns each unnamed cell to the nearest
  register, SRAM, slice or port downstream, with ties broken by name
  order. A cell that feeds two units counts with one only.
- The flip-flops' clock part is an estimate from quiet flops, as section
  4.1 states, and was not compared with the Liberty tables.
- The slices inside the top count with their own run's power as one
  figure each, so the top's profile does not split them. Their split is
  the slice's.
