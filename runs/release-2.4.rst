.. ===========================================================================
.. release-2.4.rst - defects of release 2.3 and release run of 2.4
.. ===========================================================================

==========================
rel24-01: Release Run 2.4
==========================

Release 2.3 was verified at its ports against the requirements and the
interface documents, and four defects needed changes of the RTL or the
constraints. Release 2.4 mends them, adds a test for each that fails on
2.3's RTL, and lays both levels out anew from RTL. This record gives each
defect's cause and fix, the development runs, and the release run.

1 Defects
=========

1.1 AHB-Lite access around a fabric reset
-----------------------------------------

``mls_ahb_slave`` returned its state to IDLE at every edge of its
synchronized reset. It forgot a data phase that the bus still owed it,
both one under way when the reset came and one whose address phase it
sampled while the synchronizer still held it in reset. When the reset
ended, ``ahb_hreadyout`` (reset released and state IDLE) completed that
data phase with OKAY and read data 0, so a write was lost and a read
returned 0 under OKAY.

The slave now keeps a flag without reset, ``phase_owed``, set by an
address phase that selects it and cleared by the next edge with
``ahb_hready`` high. While in reset the state goes to ERROR1 where the flag
is set, and ``ahb_hresp`` is held OKAY, so once the reset ends the owed
phase gets the two-cycle ERROR response. The flag learns the bus's state
from ``ahb_hready``, so the testbench's bus now has other slaves: its
``ahb_hready`` is the block's ``ahb_hreadyout`` only while the data phase
is the block's. The test ``ahb_reset_phase`` puts an address phase at every
edge of an 8-cycle fabric reset and the four after, and cuts an ID read, a
policy read and a policy write 0 to 5 edges into their data phase. On 2.3's
RTL it failed with 44 errors (11 of the 12 cut reads ended OKAY with 0);
on 2.4's it passes.

1.2 Cancels lost after a flow's numbers wrap
--------------------------------------------

A flow's tracker word moved only on acknowledgments of duplicates. After
about 4,040 MPDUs of a flow without a duplicate, the resolved bits of its
previous pass through the sequence space still stood, so the first
acknowledgments of its next duplicates found their bits set and sent no
cancel, and after a gap of 2,048 to 4,043 numbers they were judged behind
and counted in LATE_COUNT. The bank cannot see single copies: its single
SRAM port takes one read-modify-write every two cycles and carried about
290 acknowledgments per 1,000 cycles in the duplicate-heavy run.

Each slice therefore keeps a flag per flow, set by a duplicate decision and
cleared by any other decision, a core reset and the sweep (256 flags in 32
groups of eight behind their own clock gates, 793 cells). A duplicate that
finds its flag clear sets bit 112 of the decision word, a new slice pin,
and the top's bank writes the flow's word to base ``seq - 51`` with an
empty map two edges after the decision enters the top, with no read and
ahead of every acknowledgment of that duplicate. Interface section 4.6
states the rule, with the latest edge at which a cancel enters its queue.
The Murphi tracker model holds with the restart and, without it, reaches
"first acknowledgment of a duplicate without a cancel" in six steps.
``tracker_wrap`` (flow 33 of three slices: 52 duplicates, gaps of 4,044,
2,048 and 4,043 single copies, 20 duplicates) failed on 2.3's RTL with 20
and 19 of 20 cancels missing and LATE_COUNT 21, and passes on 2.4's.
``tracker_flags`` sets and clears the flag of every flow of every slice
with a visible effect at the ports.

A restart holds its bank's reads for two edges, and the bench's stimulus
follows the design's timing, so the duplicate-heavy figures moved by a few
words (link use 860 to 864, bound 603 to 600, cancels 704 to 713 per 1,000
cycles) and the throughput of ``workload`` from 997 to 998 permille;
latency and backlog stayed at 11 and 5. With the restart bit tied to 0,
the tracker's change alone gave every FIGURE line of 2.3.

1.3 BIST abort
--------------

``mls_core_ctrl`` sent an abort in DRAIN straight to SWEEP, which swept the
tracker at once, while decisions were still buffered and acknowledgments
queued, and raised no run pulse for the slices, which sweep only when their
run input falls. After an abort in the March run the sweep began at word 0
at the edge at which ``march_run`` fell, while the engine's registered
``sel`` still gave it the banks for one more edge, so the sweep's write of
word 0 was lost.

An abort now counts only in TEST and SIGN. A run bit cleared during the
drain lets the drain finish, the sequencer then passes through TEST for one
cycle and takes the abort there, so every slice gets a one-cycle run and
sweeps its macros. The top's sweep is held low for one cycle after any
abort, and a bank issues no read while the sweep or the engine owns its
macro. A completed BIST keeps its edges and signature (0x86BD fault-free).
``bist_abort_drain`` (run bit, TMS reset and ``trst_n`` during a drain held
by ``out1``) and ``bist_abort_march`` (aborts 700, 1,400 and 2,100 cycles
into the March run, with duplicates held in the links) failed on 2.3's RTL
(ports reopened with ``out1`` held and old policy words kept; a second
cancel and LATE_COUNT 8 for flow 0 of every slice) and pass on 2.4's.

1.4 Shift hold into the bridge's synchronizers
----------------------------------------------

In shift, ``constraints/jacinth_mls/crossings.sdc`` cut hold from
``clk_fabric`` to every data pin of ``u_bridge`` and from ``clk_core`` to
every data pin of ``u_ahb``, with the reason that an unscanned synchronizer
is never observed, which capture disproves. The scan protocol now takes the
six flops of the three bridge synchronizers as unknown (Jacinth-MLS Scan
Protocol, section 6), which makes the exception true, and Jacinth-MLS
Constraints section 5.1 lists every hold exception of each mode with its
reason, the reset synchronizers' first stages among them.

2 Development runs
==================

The three repairs were merged and laid out once with the flow of 2.3
(layout24-01). The slice took 15,424 cells, 793 more than 2.3's, and its
kept outline then held 56.3% from the netlist and 62.7% placed, above the
layout check's 55% and 62%, which were the sizing target of the first
outline. The bounds now follow the outline writer's 60% and the
utilization check's 64% (Jacinth-MLS Floorplan and Scan Plan, section 9).
The slice routed with no violation and met setup by 45.5 ps and hold by
9.7 ps. The new pin ``dec_data[112]`` stands on a free M4 track of the
decision bus, from a plan of added pins beside 2.0's. The top's clock ECO
resized one repeater of each slice's chain and left the slices within
3.6 ps (SS) and 3.2 ps (FF) of the top's registers.

The development sign-off of the slice (so-dev-slice-2.4) failed on
mutants alone: 24 of 30 caught, and all six survivors and three control
survivors lay in the slice's new duplicate flags, which no run reached.
``tracker_flags`` was written for them and added to both levels' benches.
With it the slice's mutants passed (mut24-01), with one survivor: a flag
of group 15 whose next value is inverted, so that it changes at every
write of its group, and every step of the test touched four flows of each
group of eight. The release commit carries that test. A split of three and
five flows a group left the survivor standing as well (so-mut-slice2).
Two more passes, without the last and then without the first flow of each
group, caught it, and the slice's draw then caught 30 of 30 and 20 of 20
(mut24-02). That test came after the release commit (``eedb127``), since
the release run had started, and a hand-made flag of that kind fails its
new passes while passing the full one.

The top's development sign-off (so-dev-top-2.4) failed only on ``levels``,
since the slice's run had failed, and caught 29 of 30 mutants and 15 of 20
in control logic. The control survivors were three flag mutants, which
``tracker_flags`` answers, and the three that stand with written reasons
in Jacinth-MLS Verification, section 7.3 (the March read return not
cleared when run falls, the count entering TEST at 4, the address phase
taken in every state). The own checks passed 12 of 12 (checks-24). Both
sign-off runs wrote the records that the release run compares.

3 Release runs
==============

The first release run, rel24-01, was one ``make signoff`` in a clean clone
of commit ``2884f81`` at ``/work/rel24``, beside the locked limits, with
``build/`` empty, while CI (ci-time-24) shared the machine. It rebuilt
both levels bit for bit as layout24-01 and signed both off:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   identity-mutants: not runs of the bench: +test=tap_bist,bist_faults
   release-function: 4 passed, 1 failed

``lock``, ``record`` and ``goals`` passed at both levels. The slice caught
29 of 30 mutants and 20 of 20 in control logic, the top 30 of 30 and 17 of
20. ``make release-function`` failed in its identity mutants before any of
them ran: their list of runs still named the BIST group as
``tap_bist,bist_faults``, which the bench now runs with the two abort
tests, and the check that the list holds runs of the bench stopped them.
The run was stopped by hand in the own checks after 74 min 26 s, since its
exit status could no longer be 0. Commit ``4ce41b8`` names the group as
the bench lists it and also carries the three-pass ``tracker_flags``
(``eedb127``). ``runs/release-2.4.txt`` holds rel24-01's check lines.

The second release run, rel24-02, is one ``make signoff`` in a clean clone
of ``4ce41b8`` on an otherwise idle machine. It took 130 min 38 s and ended
with exit status 0:

.. code-block:: text

   SIGNOFF PASS mls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jacinth_mls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PENDING PASS: 0 failed own checks, each on the pending list
   CHECKS PASS: 12 checks on the final netlists
   release-function: 5 passed, 0 failed
   signoff: both levels, the own checks and the release's function checks passed

It rebuilt the layouts of layout24-01 and rel24-01 bit for bit, and every
sign-off figure equalled rel24-01's and every own check's equalled
checks-24's. ``lock``, ``record`` (25 of 25 at the slice) and ``goals``
passed at both levels. The slice caught 30 of 30 mutants and 20 of 20 in
control logic, the top 30 of 30 and 17 of 20. The seven identity mutants
of 2.4 were all caught. ``runs/release-2.4.txt`` holds rel24-02's check
lines, followed by rel24-01's.

4 Figures
=========

The figures of both levels are given in the following table, from
rel24-02 beside release 2.3's release run rel23-01.

============================== ============ ============ ============ ============
Figure                         mls_slice    jacinth_mls  mls_slice    jacinth_mls
                               2.4          2.4          2.3          2.3
============================== ============ ============ ============ ============
Power, dup_heavy, SS           14.62 mW     91.35 mW     14.32 mW     90.01 mW
Goal on power                  15.29 mW     94.60 mW     15.29 mW     94.60 mW
Static drop at the workload    0.32%        1.36% VDD,   0.32%        1.47% VDD,
                                            1.38% VSS                 1.61% VSS
Static drop, levels summed     ..           2.10% VDD,   ..           2.23% VDD,
at 1.25x (own check)                        2.13% VSS                 2.41% VSS
Setup slack, every mode, SS    +45.5 ps     +78.9 ps     +44.3 ps     +53.5 ps
Hold slack, every mode, FF     +9.7 ps      +9.4 ps      +8.8 ps      +9.2 ps
Flat top, setup and hold       ..           +45.3 ps,    ..           +44.2 ps,
(own check, 4 modes, SS, FF)                +9.6 ps                   +8.8 ps
Flat top, worst output port    ..           +17.6 ps     ..           +18.2 ps
hold, FF
Slices less top, SS and FF     ..           +2.6 ps,     ..           -5.0 ps,
(own check, budget 12 ps)                   +1.8 ps                   +0.2 ps
Cells synthesized              15,424       31,895       14,631       31,569
Cell area                      3,514.1 um2  8,185.0 um2  3,343.8 um2  8,317.5 um2
Coverage                       100%         100%         100%         100%
Mutants, all and control       30/30,       30/30,       30/30,       30/30,
                               20/20        17/20        20/20        17/20
dup_heavy link use             864          864          860          860
dup_heavy acceptance           537 of 600   537 of 600   537 of 603   537 of 603
Throughput, latency, backlog   998, 11, 5   998, 11, 5   997, 11, 5   997, 11, 5
Identity, ID and IDCODE        ..           0x4A4D0204,  ..           0x4A4D0203,
                                            0x54A4D001                0x44A4D001
============================== ============ ============ ============ ============

The gate-level runs read the 2.4 identity on the final netlists, and BIST
and the TAP passed on them fault-free and with one planted fault per macro
(``tap_bist,bist_faults`` with the two abort tests, 24 of 24 at each
level). The equivalence check proved each final netlist equal to the 2.4
RTL. The layouts' hashes are given in the following table (first 12
hexadecimal digits of sha256).

=========== ============== ============== ======================================
Level       final.def      final.v        Equal in
=========== ============== ============== ======================================
mls_slice   4ff1e436663f   07431923a527   layout24-01, rel24-01, rel24-02
jacinth_mls 9e9ede7c8814   78a8f50cfc9f   layout24-01, rel24-01, rel24-02
=========== ============== ============== ======================================

The layout picture ``runs/jacinth_mls.png`` is layout24-01's top. The
slice's picture and the power-density pictures were not drawn again.

5 Not run
=========

``make signoff`` does not run CI's steps of the slice's placed flow and the
early sign-off; those ran in ci-time-24 on ``eedb127``. ``make
check-faults`` is not part of ``make signoff``. It ran on the placed
netlists of layout24-01 (faults24-01), and every own check failed on its
planted fault. The own checks are 2.3's but for the layout check's
utilization bounds, and with the new bounds that check failed on
``tests/cases/utilization/crowded.def`` (placed utilization 0.875 against
at most 0.64). The 2.4 netlists were not proved
equal to release 2.0's RTL (run eq20-01 gives the reason). The order of a
tracker restart against acknowledgments of the same flow still queued is
left free in the scoreboard, and none of the bench's restarts met such an
acknowledgment.
