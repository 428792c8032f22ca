.. ===========================================================================
.. integration.rst - what the SoC must provide and what it receives
.. ===========================================================================

==============================
Jacinth-MLS Integration Notes
==============================

1 Design
========

Jacinth-MLS is delivered as the hardened top level ``jacinth_mls``, which
holds four placements of the hardened partition ``mls_slice``, 12 SRAM
macros, full scan and an IEEE 1149.1 TAP. Its ports, stream words and
registers are specified in the Jacinth-MLS Interface document, its scan
protocol in the Jacinth-MLS Scan Protocol document, and its BIST and TAP in
the Jacinth-MLS Test Access and Reset document. The maker field of IDCODE is
0 in the block and is set at chip integration.

2 Clocks
========

The block has no clock mux and no PLL. The SoC drives each root as given in
the following table. ``clk_core`` and ``clk_fabric`` are asynchronous to each
other except in shift, and ``tck`` is asynchronous to both.

============== ========================= =================== ========================= ===========================
Clock          func and bist             shift               capture                   Uncertainty, setup and hold
============== ========================= =================== ========================= ===========================
``clk_core``   900 MHz, SoC core clock   100 MHz test clock  At-speed pulses, 1.111 ns 3% of the period, 8 ps
``clk_fabric`` 450 MHz, SoC fabric clock The same test clock At-speed pulses, 2.222 ns 3% of the period, 8 ps
``tck``        25 MHz, TAP master        Held low            Held low                  1.2 ns, 8 ps
============== ========================= =================== ========================= ===========================

In shift ``clk_core`` and ``clk_fabric`` must come from the SoC's one
100 MHz test clock with the same edge at both pins, because the scan
chains cross between them through lockup latches that are timed as
synchronous. The block delays its own clk_fabric root so that the two
reach their registers together. In capture the SoC gives one of the two
clocks its at-speed pulses while the other stays low. The setup
uncertainty of the table is all that the block allows for the jitter of
each clock at its pin.

Each clock port drives one BUFx12f set in 1.5 um from its pin, and the
block's tree starts behind it. The net that the SoC's clock driver meets is
therefore a stub, and the pin capacitance of the timing views describes it.

3 Resets
========

Each reset is active low. ``rst_core_n`` and ``rst_fabric_n`` pass a
two-flop synchronizer in their own domain, so their clocks must run while
they are low, and ``trst_n`` clears the TAP asynchronously. The minimum
lengths are given in the following table.

================ ============================ ============================ ============================================
Reset            Minimum low                  Clock running                Release
================ ============================ ============================ ============================================
``rst_core_n``   8 ``clk_core`` cycles        ``clk_core``                 Any time
``rst_fabric_n`` 8 ``clk_fabric`` cycles and  ``clk_fabric`` and           Any time
                 8 ``clk_core`` cycles,       ``clk_core``
                 whichever is longer
``trst_n``       1 ``tck`` cycle              None needed                  With ``tms`` high
================ ============================ ============================ ============================================

The three resets are independent and need no order among them. At power-up
all three are asserted together. ``tms`` must be high while ``trst_n``
rises, so that the TAP stays in Test-Logic-Reset. After ``rst_core_n``
rises the block sweeps its macros and holds every ready output low until
the sweep is done, and AHB-Lite accesses meanwhile end with ERROR
(Jacinth-MLS Interface, section 6). After a scan test all three resets
must be applied before functional use, because shift leaves the macros and
registers in arbitrary states.

The fabric reset needs ``clk_core`` as well, because the core half of the
configuration bridge must see the slave's request fall before the slave
leaves reset. The slave keeps through its own reset whether the bus owes it
a data phase, which it refuses with ERROR once the reset ends (Jacinth-MLS
Interface, section 6), and it learns that from ``ahb_hready``. The flag
has no reset, so after power-up and after a scan test the slave does not
know it. The SoC must therefore present ``ahb_hready`` high at some
``clk_fabric`` edge with no transfer addressed to the block during the
fabric reset that must follow power-up or a scan test, before the first
access to the block. Any AHB-Lite interconnect whose own reset returns its
data-phase multiplexer to a default slave does so. A fabric reset that cuts
a data phase of the block needs no such edge, because the slave keeps that
it is owed and ends the access with ERROR.

4 Port Budgets
==============

The budgets that the block assumes at its ports are given in the following
table. Each counts from the mean arrival of its clock at the block's
registers, which is 0.339 ns for clk_core, 0.424 ns for clk_fabric and
0.135 ns for tck at SS (late arrival at the reference register of the
resolved func constraints, release run rel-02), and every minimum delay is
0.

============================================ ========== =================== ================= =========================
Ports                                        Clock      Modes               Input (ns)        Output (ns)
============================================ ========== =================== ================= =========================
``desc{k}_*``                                clk_core   func, capture, bist 0.45              0.55
``out{l}_*``, ``fb{k}_*``, ``st{l}_*``       clk_core   func, capture, bist 0.50              0.55
``ahb_*``                                    clk_fabric func, capture, bist 1.1               1.1
Every stream and bus port                    its own    shift               0.45              0.55
``tms``, ``tdi``, ``tdo``                    tck        every mode          20                20, from the falling edge
``scan_*``, ``rst_core_n``, ``rst_fabric_n`` their own  shift               40% of the period 40% of the period
``scan_*``, ``rst_core_n``, ``rst_fabric_n`` their own  capture             10% of the period 10% of the period
``rst_core_n``, ``rst_fabric_n``             none       func, bist          Asynchronous      ..
``trst_n``                                   none       every mode          Asynchronous      ..
``scan_en``, ``test_mode``                   none       every mode          Static            ..
============================================ ========== =================== ================= =========================

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with
a load of 5 fF. ``scan_en`` and ``test_mode`` select the mode and must
change only while the clocks are stopped. In func and bist each reset
reaches only its synchronizer, within one period of its clock.

5 Rules of the Neighbours
=========================

The block relies on the following rules, which the Jacinth-MLS Interface
document states in full (sections 3 and 4.4).

* Each link raises ``out{l}_stop`` while it can take fewer than three more
  copies. It can still receive two copies after raising it.
* Each link takes every cancel, whatever its queue holds, and makes
  neither ``out{l}_ready`` nor the fall of ``out{l}_stop`` wait for a
  feedback ready. A link that breaks this can stall the block for good, as
  the protocol model's counterexample shows (Jacinth-MLS Protocol Models,
  section 2.5), and it can also hold a BIST start for ever, since the drain
  closes the feedback ports first.
* Each link takes every copy sent to it in the end, also while it is down,
  where it may discard the copy and report it failed. A link that never
  takes its copies stops its slices' acceptance for every link.
* Each link ignores a cancel for a copy that it does not hold. The block
  sends such cancels for copies that it withdrew before they left.
* Each link reports every transmitted copy once, on the feedback stream of
  the flow's slice, and reports as drained the airtime of every copy that it
  removes from its queue, sent or cancelled. Airtime that is not reported
  stays in the backlog.
* The queue manager never has two MPDUs of one flow with the same sequence
  number outstanding at once.
* The AHB-Lite master accepts wait states and two-cycle ERROR responses.

6 Power
=======

The block has one supply, VDD, with its ground VSS. The top's grid ends on
M9 straps 1.6 um wide that alternate between VDD and VSS every 4 um, so
each net has a strap every 8 um. The SoC feeds it from 24 bumps, 12 of each
net, with 16 um pads on a checkerboard of 50 um that is centred on the die:
4 columns and 6 rows, the first bump a VDD bump centred at
(17.88, 13.375) um. Each rail's nearest bumps are therefore 71 um apart.
``flow/jacinth_mls/bumps.py`` takes the feed points from the routed DEF,
every 2 um along the M9 straps under each pad (212 for VDD and 216 for
VSS), and the sign-off configuration holds them under ``[power]``.

Static drop is judged at SS with each SRAM at 3 mW, from the sustained
duplicate-heavy run (bench ``dup_heavy``), the heavier of the two sustained
runs. The 3% limit applies at 1.25 times that workload, which leaves 2.4%
at the workload, shared out as 0.6% to each slice and 1.8% to the top. The
drop and power of each level at the workload are given in the following
table.

=========== ======================= ============== ===== ========
Level       Workload power          Drop, worst    Share Run
                                    rail
=========== ======================= ============== ===== ========
mls_slice   14.32 mW                0.32%          0.6%  rel23-01
jacinth_mls 90.01 mW with slices    1.61%          1.8%  rel23-01
=========== ======================= ============== ===== ========

The drop summed over both levels at 1.25 times the workload is given by
``make check-ir`` in the release run (Jacinth-MLS Own Checks, section 13).
The SoC's own grid and package drop come on top of these.

7 Hand-off
==========

``make all`` builds both levels to GDS and gathers their views under
``build/handoff/LEVEL/`` (``make handoff-mls_slice`` and
``make handoff-jacinth_mls`` gather one level). The views are given in the
following table.

=========== =========== ============================================================================
View        Level       File under build/handoff/LEVEL/
=========== =========== ============================================================================
Layout      both        ``LEVEL.gds``
Netlist     both        ``LEVEL.v``
Parasitics  both        ``LEVEL.spef``, from the sign-off command's extraction
Placement   both        ``LEVEL.def``
Abstract    both        ``LEVEL.lef``; the top's has its M8 and M9 straps as supply pins
Timing      mls_slice   ``mls_slice_{ss,tt,ff}.lib``
Timing      jacinth_mls ``jacinth_mls_{ss,tt,ff}.lib`` (functional) and
                        ``jacinth_mls_scan_{ss,tt,ff}.lib`` (test_mode at 1, scan_en free)
Constraints both        ``constraints/LEVEL_MODE_CORNER.sdc``, resolved, for func, shift, capture
                        and bist at SS, TT and FF
Constraints both        ``constraints/source/*.sdc``, the project's own files
=========== =========== ============================================================================

The resolved constraints give every budget as a number with the reference
register that the sign-off's mean-arrival helper picked, and load in a
plain timer session with the hand-off netlist and parasitics (``make
check-handoff-sdc``). The project's own files source the sign-off command's
helper and are kept for reference. The top's timing views are compared with
the flat top at every port's worst setup and hold path, at SS and FF in
both view modes, by ``make check-views`` (tolerance 5 ps; Jacinth-MLS Own
Checks, section 13.2). The top's views of release 2.0 leave out the adders'
way from carry to sum and fail that check at nine ``fb`` inputs, where the
SS view is up to 7.2 ps optimistic on setup (``fb2_valid``, 465 ps of
slack). The SoC should allow for that with those views. The views of
releases 2.1 to 2.3 carry that way and pass the check.

8 Changes in Release 2.0
========================

Release 2.0 changes the top's crossbar (Jacinth-MLS Interface, section
4.5; Jacinth-MLS Releases, section 6). The slice's pins, outline and
acceptance rule are unchanged, and so are the block's ports, stream words
and registers. What the SoC sees differently is given in the following
table.

========================================== ==================================================================
Change                                     What the SoC sees
========================================== ==================================================================
Each link is served on its own             A link takes a copy from the first four decisions of any slice's
                                           buffer, so copies of different flows can pass one another; copies
                                           of one flow still leave each link in acceptance order.
Copies of a duplicate leave apart          The two copies of a duplicate can reach their links at different
                                           edges, and without contention still both at ``d + 11``.
A cancel withdraws a buffered copy         A cancel loaded while its copy has not left withdraws that copy,
                                           which never reaches its link. The cancel word is still sent, so a
                                           link can receive a cancel for a copy that it never held. No copy
                                           follows its own cancel on a link.
Withdrawn airtime                          The block takes a withdrawn copy's airtime off the backlog itself,
                                           so the link reports as drained only the copies that it held.
Cancel wait                                The oldest cancel of a queue is loaded by the second edge at which
                                           the link's output register is free, and any cancel within 8.
Link rule                                  ``out{l}_stop`` must not wait for a feedback ready (section 5).
BIST signature                             Fault-free signature 0x86BD in place of 0x68B1; an address-decoder
                                           fault now changes it (Jacinth-MLS Test Access and Reset, section
                                           2.3).
========================================== ==================================================================

9 Changes in Release 2.1
========================

Release 2.1 is a metal-only revision of release 2.0. The base layers, the
slice, the ports, the pins and the clock tree are 2.0's, and only the
identity changes (Jacinth-MLS Interface, section 5.4). A driver can tell
2.1 from the earlier parts by the ID register's low half, and a tester by
IDCODE's version field. After ``make signoff-21`` the 2.1 top's GDS, DEF, netlist, LEF and timing
views are under ``build/eco21/jacinth_mls/`` (its parasitics there are the
layout flow's extraction, and the sign-off's are under
``build/signoff/jacinth_mls_21/parasitics/``). The slice's views and every
constraint file are 2.0's, under ``build/handoff/``. The values read by
each release are given in the following table.

========= ============ ============ ======================================================================
Release   ID           IDCODE       Note
========= ============ ============ ======================================================================
1.0, 1.1  0x4A4D0100   0x14A4D001   crossbar grants FIFO heads only
2.0       0x4A4D0100   0x14A4D001   reads as 1.x, so it can't be told apart
2.1       0x4A4D0201   0x24A4D001   2.0's crossbar and cancel handling
2.2       0x4A4D0202   0x34A4D001   2.0's function with gated SRAM clocks
2.3       0x4A4D0203   0x44A4D001   new base layers at the top, 2.2's slice
2.4       0x4A4D0204   0x54A4D001   2.3's function with AHB-Lite reset, tracker restart, BIST abort mended
2.5       0x4A4D0205   0x64A4D001   2.4's function with failed duplicate copies tracked
========= ============ ============ ======================================================================

A driver that needs 2.0's cancel handling must therefore take 0x4A4D0201
or later as 2.x, and treat 0x4A4D0100 as 1.x. Timing at the ports, power
and the drop are those of 2.0 (the rewired nets lie inside the top's
configuration read path and the TAP's data register). The top's views of
2.1 are written by the current flow, which carries the adders' way from
carry to sum (section 7).

10 Changes in Release 2.2
=========================

Release 2.2 is a power-recovery revision of release 2.0 on new base
layers, with the function of 2.0 (Jacinth-MLS Specification, section
6.1). Each SRAM macro is clocked through a clock gate of its own, which
opens only on edges at which the macro is enabled. The ID register reads
0x4A4D0202 and IDCODE 0x34A4D001, so a driver reads minor release 2 and a
tester version 3. The pins of both levels keep release 2.0's shapes and
order, and the outline, the macros' places, the power grid and the bumps
are 2.0's, so the SoC's floorplan and routes to the block stand. The
timing views and parasitics are new, since both levels were laid out
again. The port budgets and constraints are 2.0's. The figures that the
SoC sees are given in the following table.

=========================================== ================ ================ ==========
Figure                                      Release 2.0      Release 2.2      Run
=========================================== ================ ================ ==========
ID, IDCODE                                  0x4A4D0100,      0x4A4D0202,      rel22-01
                                            0x14A4D001       0x34A4D001
Power, duplicate-heavy run, SS, one slice   16.99 mW         14.32 mW         rel22-01
Power, the top with its slices              105.11 mW        90.51 mW         rel22-01
Static drop, slice and top shares           0.40%, 1.65%     0.32%, 1.31%     rel22-01
Worst setup slack, slice and top            +58.3, +53.5 ps  +44.3, +73.0 ps  rel22-01
Worst hold slack, slice and top             +8.0, +9.4 ps    +8.8, +9.1 ps    rel22-01
=========================================== ================ ================ ==========

The top's timing views of 2.2 are checked port by port against the flat
top at SS and FF in both view modes (Jacinth-MLS Own Checks, section
13.2). After ``make signoff`` the hand-off views are under
``build/handoff/`` as in 2.0 (section 7).

11 Changes in Release 2.3
=========================

Release 2.3 is a new layout of the top on 2.2's slice, which is 2.2's
netlist and layout byte for byte. Each slice's clock pin is driven by a
buffer of its own beside the pin, fed from the top's tree by a chain of
repeaters chosen at SS and FF, and the top's tree is delayed at its root
where the slices could not otherwise be clocked early enough (Jacinth-MLS
Clock Trees, section 2). The slices' registers and the top's own thus
have close mean clock arrivals at both corners, so the SoC's flat timing,
which counts the port budgets from the mean over every register of the
block, agrees with the top's own sign-off. The ID register reads
0x4A4D0203 and IDCODE 0x44A4D001. The outline, the macros and their
places, the pins and their order, the power grid, the bumps and the spare
groups are 2.2's, so the SoC's floorplan and routes to the block stand.
The port budgets, constraints and uncertainties are 2.2's. The figures that
the SoC sees are given in the following table.

=========================================== ================ ================ ==========
Figure                                      Release 2.2      Release 2.3      Run
=========================================== ================ ================ ==========
ID, IDCODE                                  0x4A4D0202,      0x4A4D0203,      rel23-01
                                            0x34A4D001       0x44A4D001
clk_core insertion, mean over every         369.1, 241.4 ps  348.3, 211.5 ps  rel23-01
register of the block, SS and FF
Slices' registers against the top's own,    +45.9, +41.1 ps  -5.0, +0.2 ps    rel23-01
SS and FF
clk_fabric and tck insertion, SS            369.3, 122.2 ps  371.8, 191.6 ps  rel23-01
Worst port hold slack of the flat top, FF   -8.1 ps          +18.2 ps         rel23-01
Power, the top with its slices              90.51 mW         90.01 mW         rel23-01
Static drop, top share, VDD and VSS         1.25%, 1.31%     1.47%, 1.61%     rel23-01
Worst setup and hold slack of the top       +73.0, +9.1 ps   +53.5, +9.2 ps   rel23-01
=========================================== ================ ================ ==========

The clk_core insertion is 21 ps shorter at SS and 30 ps at FF than in
2.2, because the slices now carry their own buffers and no longer load the
top's tree, even with the root delay of two BUFx4. The 2.2 figures come
from the flat sessions of this release's check on 2.2's layouts
(flat22-05). The top's timing views and parasitics are new. After ``make
signoff`` the hand-off views are under ``build/handoff/`` as in 2.0
(section 7).

12 Changes in Release 2.4
=========================

Release 2.4 mends four defects of 2.3 and is laid out anew at both levels.
The outline, the macros and their places, the block's pins and their
order, the power grid, the bumps and the clock structure are 2.3's, so the
SoC's floorplan and routes to the block stand. The port budgets,
constraints and uncertainties are 2.3's. The SoC sees the following
differences.

* AHB-Lite: an access whose data phase is under way when the fabric reset
  reaches the slave, or whose address phase is sampled while the slave is
  in reset, ends with the two-cycle ERROR response once the reset ends
  (Jacinth-MLS Interface, section 6), and a write so refused may or may
  not have taken effect. After power-up and after a scan test, the bus
  must present ``ahb_hready`` high at some ``clk_fabric`` edge with no
  transfer addressed to the block during the fabric reset that follows,
  before the first access to the block (section 3).
* Duplicate tracking: the first duplicate of a flow after a single copy or
  a drop of it restarts the flow's word, so cancels follow a flow whose
  numbers pass without duplicates (Interface, section 4.6).
* BIST: an abort in any phase leaves the block as a completed BIST does,
  and an abort in the drain waits for the drain (Interface, section 7.2).
* Identity: the ID register reads 0x4A4D0204 and IDCODE 0x54A4D001.

The figures that the SoC sees are given in the following table.

=========================================== ================ ================ ===========
Figure                                      Release 2.3      Release 2.4      Run
=========================================== ================ ================ ===========
ID, IDCODE                                  0x4A4D0203,      0x4A4D0204,      rel24-02
                                            0x44A4D001       0x54A4D001
clk_core insertion, mean over every         348.3, 211.5 ps  350.6, 210.6 ps  rel24-02
register of the block, SS and FF
Slices' registers against the top's own,    -5.0, +0.2 ps    +2.6, +1.8 ps    rel24-02
SS and FF
clk_fabric and tck insertion, SS            371.8, 191.6 ps  370.7, 197.0 ps  rel24-02
Worst port hold slack of the flat top, FF   +18.2 ps         +17.6 ps         rel24-02
Power, the top with its slices              90.01 mW         91.35 mW         rel24-02
Static drop, top share, VDD and VSS         1.47%, 1.61%     1.36%, 1.38%     rel24-02
Worst setup and hold slack of the top       +53.5, +9.2 ps   +78.9, +9.4 ps   rel24-02
=========================================== ================ ================ ===========

The top's timing views and parasitics are new. After ``make signoff`` the
hand-off views are under ``build/handoff/`` (section 7).

13 Changes in Release 2.5
=========================

Release 2.5 mends the duplicate tracker of 2.4 and lays the top out anew.
The slice's netlist and layout are 2.4's byte for byte. The outline, the
macros and their places, the block's pins and their order, the power grid,
the bumps and the top's own clock tree are 2.4's, so the SoC's floorplan
and routes to the block stand. Each slice's clock chain now ends in two or
three delay buffers set on the routed top (Jacinth-MLS Clock Trees,
section 2.2). The port budgets, constraints and uncertainties are 2.4's.
The SoC sees the following differences.

* Duplicate tracking: every report of a duplicate copy reaches the
  tracker, and a failed copy moves its flow's window without resolving
  its number (Interface, section 4.6). A flow's window thus follows every
  number that the flow uses, so cancels and LATE_COUNT hold while a flow's
  duplicates fail. ``fb{k}_ready`` also falls while failed duplicate
  copies fill the bank's queue, one report every two cycles per slice.
* Identity: the ID register reads 0x4A4D0205 and IDCODE 0x64A4D001.
* Timing views, parasitics and insertion: the top's views and parasitics
  are new, and its clk_core insertion over every register of the block is
  352.7 ps at SS and 219.0 ps at FF, with the slices' registers within
  12 ps of the top's own at both corners, so the SoC's flat timing and the
  top's own sign-off count the port budgets from references that agree.

The figures that the SoC sees are given in the following table.

=========================================== ================ ================ ===========
Figure                                      Release 2.4      Release 2.5      Run
=========================================== ================ ================ ===========
ID, IDCODE                                  0x4A4D0204,      0x4A4D0205,      rel25-02
                                            0x54A4D001       0x64A4D001
clk_core insertion, mean over every         350.6, 210.6 ps  352.7, 219.0 ps  rel25-02
register of the block, SS and FF
Slices' registers against the top's own,    +2.6, +1.8 ps    +0.0, -7.0 ps    rel25-02
SS and FF
clk_fabric and tck insertion, SS            370.7, 197.0 ps  344.8, 126.7 ps  rel25-02
Worst port hold slack of the flat top, FF   +17.6 ps         +23.1 ps         rel25-02
(outputs)
Worst port hold slack of the flat top, FF   +9.6 ps          +9.6 ps          rel25-02
(every port; 2.5: ``rst_core_n``)
Power, the top with its slices              91.35 mW         92.82 mW         rel25-02
Static drop, top share, VDD and VSS         1.36%, 1.38%     1.53%, 1.32%     rel25-02
Worst setup and hold slack of the top       +78.9, +9.4 ps   +14.4, +9.3 ps   rel25-02
=========================================== ================ ================ ===========

The top's timing views and parasitics are new. After ``make signoff`` the
hand-off views are under ``build/handoff/`` (section 7).

14 Open Items
=============

The items that remain open in release 2.5 are given in the following
table.

============================================== ============================================== ==========
Item                                           Figure                                         Run
============================================== ============================================== ==========
Slice utilization against the requirements'    56.3% of the kept outline, 62.7% placed        rel25-02
54%
Flat port slacks fall short of the top's own   outputs up to 30 ps at FF and 53 ps at SS,     rel25-02
sign-off by clock reconvergence credit         each still at least +23.1 ps flat at FF
2.x netlists proved equal to their own RTL,    the gated macro clock pins differ from 2.0's   eq20-01
not to 2.0's                                   free clock
Throughput margin, with the acceptance run     998 permille against 995                       rel25-02
dropping 75% of its descriptors
Top control mutants that no test answers       three, standing with written reasons           rel25-02
SRAM timing views typical only                 SRAM path figures are estimates                ..
============================================== ============================================== ==========
