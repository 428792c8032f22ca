.. ===========================================================================
.. release-2.5.rst - defect of release 2.4 and release run of 2.5
.. ===========================================================================

==========================
rel25-03: Release Run 2.5
==========================

Release 2.4 was verified at its ports against the requirements and the
interface documents, and one defect of the duplicate tracker needed a
change of the RTL. Release 2.5 mends it, adds a test that fails on 2.4's
RTL, and lays the top out anew. The first release run, rel25-01, failed
the own check ``check-arrivals``: the top's slices stood too far from its
own registers in clock arrival. The top's slice clocks are now set on the
routed top by a chain ECO, and the second release run, rel25-02, signed
the release off. The third, rel25-03, repeated it on a machine without the
protocol models' verifier, from a commit whose ``make signoff`` installs
the Debian packages that it uses. This record gives the defect's cause and
fix, the development runs and the three release runs.

1 Defect
========

1.1 Cancels lost after the wrap where a flow's duplicates fail
--------------------------------------------------------------

A flow's tracker word moved on acknowledgments of duplicates and on the
restart that the slice asks for at the first duplicate after a decision
that is not a duplicate. A failed copy was not tracked. A flow whose
decisions are all duplicates never clears its slice's flag, so while its
copies were reported failed its word stood and its numbers went on. After
about 2,000 such numbers every acknowledgment was behind the window, so
LATE_COUNT counted it and the word stayed. After about 4,040 the resolved
bits of the previous pass through the sequence space stood, and up to 52
duplicates went out twice.

The top now passes every feedback word with ``dup`` set to the slice's
bank, with bit 22 of the bank's entry set for a failed copy. A failed copy
is read at the first free edge of the bank, in transfer order, without a
place in a cancel queue or a turn of the round robin. Its write moves the
window as an acknowledgment's does when its number is ahead, but sets no
bit, and it registers no cancel and no late event. The change is confined
to ``jacinth_mls`` and ``mls_tracker_bank`` (20 flops more at the top). The
slice's RTL, netlist and layout are 2.4's.

``tracker_fail_wrap`` follows the case in every slice: numbers 0 to 51
acknowledged on both links, 52 to 2151 failed on both, 2152 to 2161
acknowledged on one link while the partner holds, 2162 to 4095 failed, and
0 to 19 after the wrap acknowledged on one link while the partner holds.
On 2.4's RTL it failed with LATE_COUNT 40 after 2152 to 2161, 0 of 20
cancels in each slice after the wrap and 40 copies left held on each
partner link. On 2.5's RTL it passes with every cancel, LATE_COUNT 0 and
CANCEL_COUNT 40 and 120. The scoreboard follows the new rule, and its
cancel bounds count the failed copies' reads. The Murphi tracker model
tracks failed copies (switch ``FAILED_TRACKED``), passes with 11,480,149
states, and without them reaches "first acknowledgment without a cancel"
in 12 steps (``murphi/traces/tracker_nofailed.txt``). The Python reference
model follows the rule and replays both traced runs with no difference.

2 Development runs
==================

2.1 First layout
----------------

The top was laid out anew from the 2.5 RTL with the flow of 2.4
(layout25-01). The slice rebuilt byte for byte as 2.4's (DEF
``4ff1e436663f``, netlist ``07431923a527``), since its RTL is unchanged.
Synthesis gave 31,666 top cells, 229 fewer than 2.4's 31,895, with 20 more
registers (the failed-copy bit of each bank's four-entry queue and its
write slot). Both levels then passed the sign-off command (so-dev-slice-2.5,
so-dev-top-2.5), and their figures were recorded.

The own checks on that layout (checks25-02) failed in ``check-arrivals`` and
``check-flat-timing``. The slices' registers stood 14.6 ps (SS) and
24.6 ps (FF) ahead of the top's own, up to 38 ps for ``u_slice2``, and
``rst_core_n`` missed hold by 3.1 ps flat in shift and capture at FF. The
clock ECO's log gave the cause:

.. code-block:: text

   eco clock: u_slice2 slice_chain_u_slice2_0 to BUFx4_ASAP7_75t_L, block mean
     against the top's: slow -22.0, fast -24.2 (routed slow -37.2, fast -31.7)

Every slice's routed chain came out 33 to 36 ps (SS) and 27 to 29 ps (FF)
earlier against the top's registers than the placement estimate on which
it had been chosen, where 2.4's had come out up to 24 ps early, and a
single resize of one repeater moves a slice by some 15 ps at most. The
timer's arrivals on the final database (``make arrivals-top``) were a
further 8 to 10 ps earlier than the ECO's own figures after its resize,
since the re-routed nets and the 561 hold cells moved them.

A shift of the estimate by the measured error before the chain choice
(layout25-02) was tried and dropped: it chose longer chains on another
tree net, and those came out 26 to 39 ps late, which a resize cannot take
back. Layout25-03, the flow of 2.4 rerun with four threads, rebuilt
layout25-01 byte for byte. The clock ECO now resizes every repeater of a
slice's chain and the buffer at its pin, up to four resizes a slice, and
takes the top's mean again after each (layout25-04: the ECO's figures
within +9.3 and -9.7 ps). It then runs a second time after the hold ECO,
followed by a second hold ECO, and the hold ECO keeps the clock cells in
place (layout25-05). The arrivals on layout25-05 are given in the
following table.

======================== ============= ============= ============= =============
Slice against the top    layout25-01   layout25-01   layout25-05   layout25-05
                         SS            FF            SS            FF
======================== ============= ============= ============= =============
u_slice0                 -6.5          -22.9         +10.5         -12.1
u_slice1                 -17.5         -22.1         +6.0          -12.5
u_slice2                 -38.0         -36.6         +13.9         -12.3
u_slice3                 +3.7          -16.8         +2.1          -15.3
Slices                   -14.6         -24.6         +8.1          -13.0
======================== ============= ============= ============= =============

The slices stand about 21 ps later at SS than at FF against the top's
registers after the resizes, because each added delay grows with the
corner more than the top's tree does, so no set of sizes meets 12 ps at
both corners. ``check-arrivals`` therefore fails by up to 3.3 ps and stands
in ``signoff/pending``. The flat top, which the budget protects, meets
every port in every mode at SS and FF on layout25-05 (worst setup
+10.5 ps, hold +4.3 ps, run flat25-05).

2.2 Clock chains set on the routed top
--------------------------------------

The cause of the early slices was traced on layout25-05's own stages
(diag25-05): every clock buffer's arrival after the tree, on the
placement's estimate, against the routed and extracted database. The
slices' chains routed within 2 ps of their estimate. The top's clk_core
tree routed as estimated down to its root buffer, and 25 to 45 ps (SS)
later below it, on the net from ``clkbuf_0_clk_core`` to the second level
of the tree, so the top's mean stood at 350.3 and 221.6 ps (SS, FF) routed
against 319.8 and 195.4 ps estimated.

Two ways of choosing the chains against the routed tree were tried and
dropped:

* layout25-06: the top routed twice from its tree, the second pass's
  chains chosen against the first pass's routed arrivals (the mean 35.3
  and 32.4 ps over the estimate, the clock port's buffer included). The
  longer chains that this gave changed the routes around the root, and the
  second pass's tree routed only 7 and 4 ps over its estimate, so the
  slices stood 24 to 42 ps (SS) and 13 to 27 ps (FF) late, where no resize
  helps.
* layout25-07: a chain ECO on the routed top that rebuilt each chain's
  repeaters after its first, 0 to 7 of them spaced evenly. The respaced
  chains routed up to 15 ps (SS) later than their estimate predicted,
  their shorter wires taking lower metals, and the slices stood up to
  +16.1 ps at SS.

The chain ECO that stands (layout25-08, ``flow/jacinth_mls/eco_chain.tcl``,
Jacinth-MLS Clock Trees, section 2.2) keeps every chain as routed and sets
BUFx12f delay buffers in series just ahead of each slice's pin buffer,
where their wires are a few um long. It judges each count as the routed
arrival at the slice's pin plus the delay that the count adds on the
estimate, and no net of the top's tree is routed again. The clock ECO then
resizes the chain after its first repeater, the delay buffers and the pin
buffer, and the clock and hold ECOs run twice as before. The ECOs' logs
give the figures in the following table (ps, the slices' mean arrival
less the top's, SS and FF, on the flow's extraction).

======== ================ ========== ============ ============ ============
Slice    Routed, before   Delay      Predicted    Routed,      After both
         the ECOs         buffers    by the ECO   after it     ECO rounds
======== ================ ========== ============ ============ ============
u_slice0 -38.9, -29.4     3          +8.4, -0.6   +8.2, -0.7   +7.9, -2.9
u_slice1 -28.0, -21.4     2          +3.6, -2.2   +4.7, -1.1   +3.9, -3.4
u_slice2 -35.8, -30.8     2          -4.5, -11.7  -4.4, -11.7  +6.1, -6.5
u_slice3 -32.0, -25.4     2          -0.5, -6.3   +2.2, -4.2   +3.8, -2.9
======== ================ ========== ============ ============ ============

The top's own registers did not move (mean 350.3 and 221.5 ps at SS and FF
before and after the ECOs). On the sign-off's parasitics
``check-arrivals`` passed (arr25-08): the slices +0.0 ps at SS and -7.0 ps
at FF against the top's registers, ``u_slice0`` +3.7 ps at SS and
``u_slice2`` -10.3 ps at FF the furthest. The flat top met every port in
every mode at SS and FF with the development run's parasitics (flat25-08:
worst setup +13.9 ps, hold +9.3 ps), and ``check-clocks`` passed. The
top's sign-off on layout25-08 (so-dev-top-2.5b) passed every check but
``levels``, since the slice's sign-off folder had judged an earlier write
of the same slice GDS; without the slices its power read 34.41 mW, so its
figures were not recorded, and every figure that ``record`` compares lay
within 2% of so-dev-top-2.5's. The pending list is empty again.

3 Release runs
==============

3.1 rel25-01
------------

The first release run, rel25-01, is one ``make signoff`` in a clean clone of
commit ``94a2f0a`` at ``/work/rel25``, beside the locked limits, with
``build/`` empty, while CI (ci-time-25) shared the machine at the lowest
priority. It rebuilt the slice as 2.4's and the top as layout25-05, byte
for byte, and signed both off:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-flat-timing: FLAT TIMING PASS: worst setup 10.5 ps, worst hold 4.3 ps over 8 modes and corners, 18208 port checks at least 0
   check-arrivals: ARRIVALS FAIL: 6 faults
   PENDING PASS: 1 failed own checks, each on the pending list
   CHECKS FAIL: check-arrivals

``lock``, ``record`` (27 of 27 at the top) and ``goals`` passed at both
levels. The slice caught 30 of 30 mutants and 20 of 20 in control logic,
the top 30 of 30 and 17 of 20 (the three that stand with written reasons).
Every other own check passed, ``check-handoff-sdc`` within 1 ps of the
sign-off at both levels. ``make checks`` fails on any failing check, the
pending list only keeping the record of it, so the run could not end with
status 0. In ``make release-function`` the Murphi models, the reference
model's replays (0 differences) and the cancel-entry build (12 of 12 runs)
had passed and the first bad crossbar had been caught. The run was
stopped by hand after 1 h 49 min 11 s, in the second bad crossbar, before
the identity mutants, to land the work within the session.

3.2 rel25-02
------------

The second release run, rel25-02, is one ``make signoff`` in a clean clone
of commit ``c5ba0d7`` at ``/work/rel25b``, beside the locked limits, with
``build/`` empty, while CI (ci-time-25b) shared the machine at the lowest
priority for its first 17 minutes. It rebuilt the slice as 2.4's and the
top as layout25-08, byte for byte (the chain ECO set 3, 2, 2 and 2 delay
buffers, as in layout25-08), and exited with status 0 after 3 h 7 min 55 s:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-flat-timing: FLAT TIMING PASS: worst setup 13.9 ps, worst hold 9.3 ps over 8 modes and corners, 18208 port checks at least 0
   check-arrivals: ARRIVALS PASS: the slices' clk_core registers within their budget of the top's own at SS, FF
   PENDING PASS: 0 failed own checks, each on the pending list
   CHECKS PASS: 12 checks on the final netlists
   release-function: 5 passed, 0 failed   (model, model-check, bench-entry, xbar-cases, identity-mutants: 7 of 7 caught)
   signoff: both levels, the own checks and the release's function checks passed

``lock``, ``record`` (27 of 27 at the top, against so-dev-top-2.5's
figures) and ``goals`` passed at both levels. The slice caught 30 of 30
mutants and 20 of 20 in control logic, the top 30 of 30 and 17 of 20 (the
three that stand with written reasons). ``gatesim`` passed 24 of 24 items
at the top, BIST and the TAP among them, fault-free and with a planted
fault in each macro, from four start states, on the synthesized and the
final netlists. Every own check passed: ``check-handoff-sdc`` within 1 ps
of the sign-off at both levels, ``check-views`` within 5 ps of the flat top
at every port, and ``check-arrivals`` as in the following table (ps, the
slices' mean arrival less the top's own registers' on the sign-off's
parasitics).

======================== ============= ============= ============= =============
Slice against the top    rel25-01      rel25-01      rel25-02      rel25-02
                         SS            FF            SS            FF
======================== ============= ============= ============= =============
u_slice0                 +10.5         -12.1         +3.7          -4.1
u_slice1                 +6.0          -12.5         -3.2          -7.4
u_slice2                 +13.9         -12.3         +2.4          -10.3
u_slice3                 +2.1          -15.3         -2.7          -6.2
Slices                   +8.1          -13.0         +0.0          -7.0
======================== ============= ============= ============= =============

3.3 rel25-03
------------

The third release run, rel25-03, is one ``make signoff`` in a clean clone
of commit ``6aa1bae`` at ``/work/rel25c``, beside the locked limits, with
``build/`` empty, on a machine without the Debian package ``rumur``, while
CI (ci-time-25c) shared the machine at the lowest priority for its first
20 minutes. The design files are those of ``c5ba0d7``. The run's first step
installed the package:

.. code-block:: text

   scripts/install_packages.sh signoff
   packages: installing rumur
   packages: make python3 patch rumur present

It rebuilt both levels byte for byte as rel25-02 did (slice DEF
4ff1e436663f, top DEF f0012ff70294 and netlist c91165320e81, the first 12
hexadecimal digits of each file's SHA-256), gave the same sign-off figures
at both levels, and exited with status 0 after 3 h 3 min 14 s:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-flat-timing: FLAT TIMING PASS: worst setup 13.9 ps, worst hold 9.3 ps over 8 modes and corners, 18208 port checks at least 0
   check-arrivals: ARRIVALS PASS: the slices' clk_core registers within their budget of the top's own at SS, FF
   CHECKS PASS: 12 checks on the final netlists
   release-function: 5 passed, 0 failed   (model, model-check, bench-entry, xbar-cases, identity-mutants: 7 of 7 caught)
   signoff: both levels, the own checks and the release's function checks passed

Before the run, the install step was seen to fail where it can't install:
run by an unprivileged user on the same machine without ``rumur``, it
printed ``packages: could not install rumur, which the signoff targets
need`` and exited with status 1, and ``make -C murphi`` with a verifier
name that is not on the path stopped at once with status 2 (pkg25-01).

4 Figures
=========

The figures of both levels are given in the following table, from
rel25-02 beside the first 2.5 top (rel25-01) and release 2.4's release run
rel24-02. The slice is the same in all three runs.

============================== ============ ============ ============ ============
Figure                         mls_slice    jacinth_mls  jacinth_mls  jacinth_mls
                               2.5 and 2.4  rel25-02     rel25-01     2.4
============================== ============ ============ ============ ============
Power, dup_heavy, SS           14.60 mW     92.82 mW     92.78 mW     91.35 mW
Goal on power                  15.29 mW     94.60 mW     94.60 mW     94.60 mW
Static drop at the workload    0.32%        1.53% VDD,   1.53% VDD,   1.36% VDD,
                                            1.32% VSS    1.29% VSS    1.38% VSS
Static drop, levels summed     ..           2.31% VDD,   2.31% VDD,   2.10% VDD,
at 1.25x (own check)                        2.05% VSS    2.01% VSS    2.13% VSS
Setup slack, every mode, SS    +45.5 ps     +14.4 ps     +16.0 ps     +78.9 ps
Hold slack, every mode, FF     +9.7 ps      +9.3 ps      +9.3 ps      +9.4 ps
Flat top, setup and hold at    ..           +13.9 ps,    +10.5 ps,    +45.3 ps,
the ports (4 modes, SS, FF)                 +9.6 ps      +4.3 ps      +9.6 ps
Flat top, worst output port    ..           +23.1 ps     +23.1 ps     +17.6 ps
hold, FF
Slices less top, SS and FF     ..           +0.0 ps,     +8.1 ps,     +2.6 ps,
(own check, budget 12 ps)                   -7.0 ps      -13.0 ps     +1.8 ps
Cells synthesized              15,424       31,666       31,666       31,895
Cell area                      3,514.1 um2  8,572.4 um2  8,577.7 um2  8,185.0 um2
SLVT share                     3.9%         12.1%        12.1%        11.6%
Coverage                       100%         100%         100%         100%
Mutants, all and control       30/30,       30/30,       30/30,       30/30,
                               20/20        17/20        17/20        17/20
dup_heavy link use             862 (2.4:    862          862          864
                               864)
dup_heavy acceptance           535 of 600   535 of 600   535 of 600   537 of 600
Throughput, latency, backlog   998, 11, 5   998, 11, 5   998, 11, 5   998, 11, 5
Identity, ID and IDCODE        ..           0x4A4D0205,  0x4A4D0205,  0x4A4D0204,
                                            0x64A4D001   0x64A4D001   0x54A4D001
============================== ============ ============ ============ ============

The layouts' hashes are given in the following table (first 12
hexadecimal digits of sha256).

=========== ============== ============== ======================================
Level       final.def      final.v        Equal in
=========== ============== ============== ======================================
mls_slice   4ff1e436663f   07431923a527   release 2.4, layout25-01, rel25-01, rel25-02
jacinth_mls f0012ff70294   c91165320e81   layout25-08, rel25-02
jacinth_mls 6b095b6cef53   876490dcab4f   layout25-05, rel25-01
=========== ============== ============== ======================================

The layout picture ``runs/jacinth_mls.png`` is layout25-08's top.

5 Not run
=========

``make signoff`` does not run CI's steps of the slice's placed flow and the
early sign-off; those ran in ci-time-25b on ``c5ba0d7`` and ci-time-25c on
``6aa1bae``. rel25-03's build was not given ``make check-faults``, since its
own checks and layouts are rel25-02's. ``make
check-faults`` ran on rel25-02's build once its own checks had passed,
beside its last function steps (faults25-02): every own check failed on
its planted fault. The slice's sign-off bench does
not run ``tracker_fail_wrap``. The 2.5 netlists were not proved equal to
release 2.0's RTL (run eq20-01 gives the reason). The order of a tracker
restart against acknowledgments of the same flow still queued is left free
in the scoreboard.
