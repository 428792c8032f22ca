.. ===========================================================================
.. release.rst - releases of the Jacinth-MLS block
.. ===========================================================================

=========================
Jacinth-MLS Releases
=========================

1 Release 2.5
=============

1.1 Change
----------

Release 2.5 mends one defect of release 2.4. Every feedback word of a
duplicate copy now reaches the flow's tracker bank. A failed copy moves the
flow's window ahead as an acknowledgment does, but resolves nothing,
queues no cancel and is not counted in LATE_COUNT (Jacinth-MLS Interface,
section 4.6). The top is laid out anew from RTL, and its slices' clocks
are set on the routed top: a chain ECO puts two or three delay buffers
just ahead of each slice's clock-pin buffer and the clock ECO resizes the
chain (Jacinth-MLS Clock Trees, section 2.2), so that every slice's
registers stand within 12 ps of the top's own at SS and FF. The slice's
RTL is 2.4's, and its netlist and layout rebuild byte for byte as 2.4's.
The outline, macros and their places, pins, power grid, bumps, the top's
own clock tree, constraints and port budgets are 2.4's.

The ID register reads 0x4A4D0205 and IDCODE 0x64A4D001.

1.2 Reason
----------

Release 2.4 was verified at its ports against the requirements and the
interface documents. A flow's tracker word moved only on acknowledgments
and on the restart at the first duplicate after a decision that is not a
duplicate. While a flow's duplicates were reported failed, as for a
station that neither link reaches, its word stood. After about 2,000 such
numbers its acknowledgments were behind the window and counted in
LATE_COUNT, and after about 4,040 the resolved bits of the previous pass
stood, so up to 52 duplicates went out twice (run record Release 2.5).

1.3 Sign-off
------------

Release 2.5 was signed off in one ``make signoff`` in a clean clone of
commit ``c5ba0d7`` beside the locked limits (release run rel25-02), which
exited with status 0 in 3 h 7 min 55 s. Both levels reached SIGNOFF PASS with
the lock, the record and the goals compared, all 12 own checks passed
with the pending list empty, and the release's function checks ran to
their end. The verdicts and figures are given in the following table.

=================== ============================ ============================
Item                mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
Power goal          14.60 mW, at most 15.29      92.82 mW, at most 94.60
Static drop         0.32% of 0.6%                1.53% VDD, 1.32% VSS of
                                                 1.8%; 2.31% and 2.05% of 3%
                                                 summed at 1.25x
Setup, hold         +45.5 ps, +9.7 ps            +14.4 ps, +9.3 ps
Flat top            ..                           setup +13.9 ps, hold +9.6 ps;
                                                 every output port at least
                                                 +23.1 ps at FF
Slices against top  ..                           +0.0 ps at SS, -7.0 ps at
                                                 FF, every slice within
                                                 10.3 ps; budget 12 ps
Cells synthesized   15,424 (limit 44,000)        31,666 (limit 32,000)
SLVT share          3.9%                         12.1% (limit 28%)
Coverage, mutants   100%, 30/30 and 20/20        100%, 30/30 and 17/20
Function            bench passes; 998 permille,  the same, with
                    11 cycles, backlog 5;        ``tracker_fail_wrap``; BIST
                    dup_heavy 862 words per      and TAP pass on the final
                    link, 535 of 600             netlist, fault-free and with
                                                 a planted fault per macro,
                                                 reading ID 0x4A4D0205 and
                                                 IDCODE 0x64A4D001
Own checks          ..                           12 of 12
Release functions   ..                           Murphi models, replays,
                                                 cancel entry, bad crossbars
                                                 and the 7 identity mutants
                                                 passed or were caught
=================== ============================ ============================

The slice's utilization (56.3% of its outline, 62.7% placed) misses the
requirements' 54%. A first release run of 2.5 (rel25-01, commit
``94a2f0a``) failed the own check on the slices' clock arrival, and its
top was replaced by the one above.

The release's ``make signoff`` runs protocol models whose verifier is the
Debian package ``rumur``. From commit ``6aa1bae`` on, ``make signoff``
installs the packages that it uses before it starts, and stops there where
one can't be installed. One ``make signoff`` in a clean clone of that
commit, on a machine without ``rumur``, rebuilt both levels byte for byte
as rel25-02 did and exited with status 0 in 3 h 3 min 14 s (release run
rel25-03). The design files of ``6aa1bae`` are those of ``c5ba0d7``.

1.4 What the SoC sees
---------------------

* A flow's tracker word follows every number that the flow uses: the
  numbers of duplicates as their copies are reported, acknowledged or
  failed, and the numbers of single copies and drops at the flow's next
  duplicate. Every first acknowledgment of a duplicate yields a cancel
  unless its number was resolved since the flow's last restart, and
  LATE_COUNT counts only acknowledgments of numbers below the window.
* A failed duplicate copy takes its bank's read and write, one report
  every two cycles per slice as for an acknowledgment, so ``fb{k}_ready``
  can fall where failed duplicate copies come close together.
* The ID register reads 0x4A4D0205 and IDCODE 0x64A4D001.
* The top's timing views and parasitics are those of the layout above; its
  clk_core insertion over every register of the block is 352.7 ps at SS
  and 219.0 ps at FF. Timing at the ports, insertion, power and drop are
  given in Jacinth-MLS Integration Notes, section 13.

1.5 Open items
--------------

The items that remain open are given in Jacinth-MLS Integration Notes,
section 14.


2 Release 2.4
=============

2.1 Change
----------

Release 2.4 mends four defects of release 2.3 and is laid out anew at both
levels from RTL. Its outline, macros and their places, pins (with one pin
added to the slice), power grid, bumps and clock structure are those of
2.3.

* The AHB-Lite slave keeps through its own reset whether the bus owes it a
  data phase, and refuses such a phase with the two-cycle ERROR response
  once the reset ends (Jacinth-MLS Interface, section 6).
* Each slice marks a flow whose last decision was a duplicate. A duplicate
  of an unmarked flow carries a restart bit in its decision word (bit 112,
  a new slice pin ``dec_data[112]``), and the top's tracker bank then
  writes the flow's word anew, so a flow's window follows sequence numbers
  that passed without duplicates (Interface, section 4.6).
* An abort of BIST in the drain lets the drain finish and then sweeps both
  levels. The top's sweep waits one cycle for the March engine to release
  the tracker banks, and a bank reads no acknowledgment while the sweep or
  the engine owns its macro (Interface, section 7.2).
* The scan protocol takes the six flops of the bridge's three
  synchronizers as unknown, since hold into their first stages is not
  checked in shift (Jacinth-MLS Scan Protocol, section 6, and Jacinth-MLS
  Constraints, section 5.1).

The ID register reads 0x4A4D0204 and IDCODE 0x54A4D001.

2.2 Reason
----------

Release 2.3 was verified at its ports against the requirements and the
interface documents, and four defects were found (run record Release 2.4).
An AHB-Lite access around a fabric reset ended OKAY without being
performed, or with read data 0. A flow that sent about 4,040 MPDUs without
a duplicate, for example while one of its links was down, found the
resolved bits of its previous pass through the sequence space, so the
first acknowledgments of its next duplicates sent no cancel, or were
counted late. An abort of BIST in the drain reopened the ports with
decisions buffered, every policy word and cost unswept and the tracker
banks swept under acknowledgments still queued, and an abort in the March
run lost the sweep's write of word 0 of each bank. Hold into the bridge's
synchronizers in shift was cut with a reason that was not true.

2.3 Sign-off
------------

Release 2.4 is signed off by one ``make signoff`` in a clean clone of
commit ``4ce41b8`` beside the locked limits (release run rel24-02,
130 min 38 s). It ended with exit status 0. The verdicts and figures are given in
the following table.

=================== ============================ ============================
Item                mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
Power goal          14.62 mW, at most 15.29      91.35 mW, at most 94.60
Static drop         0.32% of 0.6%                1.36% VDD, 1.38% VSS of
                                                 1.8%; 2.10% and 2.13% of 3%
                                                 summed at 1.25x
Setup, hold         +45.5 ps, +9.7 ps            +78.9 ps, +9.4 ps
Flat top            ..                           setup +45.3 ps, hold +9.6 ps;
                                                 every output port at least
                                                 +17.6 ps at FF
Slices against top  ..                           +2.6 ps at SS, +1.8 ps at FF,
                                                 budget 12 ps
Cells synthesized   15,424 (limit 44,000)        31,895 (limit 32,000)
Function            bench passes with the tests  the same; ID 0x4A4D0204 and
                    of the four repairs          IDCODE 0x54A4D001 read on the
                                                 final netlist
Own checks          ..                           12 of 12 pass; the pending
                                                 list is empty
Release functions   ..                           5 of 5 (Murphi models,
                                                 replays, cancel entry, bad
                                                 inputs, identity mutants)
=================== ============================ ============================

2.4 What the SoC sees
---------------------

* An AHB-Lite access whose data phase is under way when the fabric reset
  reaches the slave, or whose address phase the slave samples while it is
  in reset (from the third ``clk_fabric`` edge that samples
  ``rst_fabric_n`` low to the second that samples it high), ends with
  ERROR once the reset ends, where 2.3 ended it with OKAY. While the reset
  holds ``ahb_hreadyout`` low, ``ahb_hresp`` is OKAY. After power-up and
  after a scan test, the bus must present ``ahb_hready`` high at some
  ``clk_fabric`` edge with no transfer addressed to the block during the
  fabric reset that follows, before the first access to the block
  (Jacinth-MLS Integration Notes, section 3). ``rst_fabric_n`` must be low for at least 8
  ``clk_fabric`` cycles and 8 ``clk_core`` cycles, whichever is longer.
* The first duplicate of a flow after a single copy or a drop of it, and
  after a core reset or BIST, restarts the flow's tracker word, so the
  window follows numbers that pass as single copies or drops. A late
  acknowledgment of an earlier duplicate of that flow can get a second
  cancel, which the link discards. The window still stood while a flow's
  duplicates were reported failed, so after about 2,000 such numbers its
  acknowledgments were counted late and after about 4,040 up to 52 lost
  their cancels (mended in 2.5).
* An abort of BIST leaves the block as a completed BIST does. An abort in
  the drain waits for the drain and reopens the ports 269 edges after it;
  an abort in the March run or the signature reopens them 261 edges after
  the abort reaches the core.
* The ID register reads 0x4A4D0204 and IDCODE 0x54A4D001.
* Timing at the ports, insertion, power and drop are given in Jacinth-MLS
  Integration Notes, section 12. The slice has one more pin,
  ``dec_data[112]``, inside the block.

2.5 Open items
--------------

The items that remain open are given in Jacinth-MLS Integration Notes,
section 14.


3 Release 2.3
=============

3.1 Change
----------

Release 2.3 is a new layout of the top on release 2.2's slice, with 2.2's
function. Each slice's clock pin is driven by a BUFx12f of its own beside
the pin, fed from the top's tree by a chain of repeaters that is chosen
against the slice's insertion measured at SS and at FF, the top's tree is
delayed at its root by two BUFx4 so that every slice can meet it, and a
clock ECO on the routed top resizes one repeater of a chain where that
brings the slice closer (Jacinth-MLS Clock Trees, section 2). The ID
register reads 0x4A4D0203 and IDCODE reads 0x44A4D001 (Jacinth-MLS
Interface, section 5.4). The slice's netlist and layout are 2.2's byte for
byte, and the top keeps 2.2's outline, macros and their places, pins, power
grid and spare groups. The constraints, port budgets and uncertainties are
2.2's.

3.2 Reason
----------

Release 2.2's flat top missed hold at FF by 8.1 ps on 312 output bits,
where the top's own sign-off gave +26 ps and more, so chip integration
could not take its hand-off. The slices' registers ran 46 ps (SS) and
41 ps (FF) after the top's own, since each slice's clock pin hung straight
on a tree net over a long wire, chosen from SS arrivals alone. The SoC
counts the port budgets from the mean over every register of the block, so
the flat reference stood 28 ps after the top's own at FF, and the outputs
lost that and their reconvergence credit (run record Release 2.3 Layouts).

3.3 Sign-off
------------

Release 2.3 was signed off by one ``make signoff`` in a clean clone of
commit ``2debba4`` beside the locked limits and the locked bench (release
run rel23-01, 69 min 38 s). It ended with exit status 0. The verdicts and
figures are given in the following table.

=================== ============================ ============================
Item                mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
Power goal          14.32 mW, at most 15.29      90.01 mW, at most 94.60
Static drop         0.32% of 0.6%                1.47% VDD, 1.61% VSS of 1.8%;
                                                 2.23% and 2.41% of 3% summed
                                                 at 1.25x
Setup, hold         +44.3 ps, +8.8 ps            +53.5 ps, +9.2 ps
Flat top            ..                           setup +44.2 ps, hold +8.8 ps;
                                                 every port at least +18.2 ps
                                                 at FF
Slices against top  ..                           -5.0 ps at SS, +0.2 ps at FF,
                                                 budget 12 ps
Function            every FIGURE line of the     the same; ID 0x4A4D0203 and
                    locked bench equals 2.0's    IDCODE 0x44A4D001 read on the
                                                 final netlist
Own checks          ..                           12 of 12 pass; the pending
                                                 list is empty
Release functions   ..                           6 of 6 (Murphi models,
                                                 replays, cancel entry, bad
                                                 inputs, identity mutants)
=================== ============================ ============================

3.4 What the SoC sees
---------------------

The ID register reads 0x4A4D0203 and IDCODE 0x44A4D001. The clk_core
insertion, the mean over every register of the block, is 348.3 ps at SS and
211.5 ps at FF, 21 and 30 ps shorter than in 2.2, and the slices' registers
stand within 5 ps of the top's own at both corners, so the SoC's flat timing
and the top's own sign-off agree on the inputs within 2 ps at FF. The
block draws 90.01 mW with its slices in the duplicate-heavy run at SS. The
pins, the outline and the power grid are 2.0's, and the timing views and
parasitics of the top are new (Jacinth-MLS Integration Notes, section 11).

3.5 Open items
--------------

The items that remain open are given in the following table.

====================================================== ================================================
Item                                                   Note
====================================================== ================================================
Flat output slacks below the top's own sign-off        by up to 29 ps at FF, reconvergence credit of the
                                                       flat reference; every port at least +18.2 ps
Top setup slack and static drop                        +53.5 ps (2.2: +73.0), drop 1.61% of 1.8% on VSS
Equivalence with 2.0's RTL                             fails at the gated macro clock pins (eq20-01)
Power measures P2 to P4 of the plan                    not carried; P4 estimated at up to 2.8 mW
Exact cancel-wait check on the RTL only                needs a probe of the tracker's queue writes
Duplicate-heavy link use, throughput margin            860 against 850, 997 against 995, as in 2.0
Three top control mutants                              standing with written reasons
SRAM timing views                                      typical only
====================================================== ================================================

4 Release 2.2
=============

4.1 Change
----------

Release 2.2 is a power-recovery revision of release 2.0 on new base
layers, with the function of 2.0. Each SRAM wrapper holds a clock gate in
front of its macro, opened by the collar's macro enable and by ``scan_en``,
so a macro's clock pin takes an edge only where the macro reads or writes
(Jacinth-MLS Specification, section 6.1). The ID register reads 0x4A4D0202
and IDCODE reads 0x34A4D001 (Jacinth-MLS Interface, section 5.4). Every
other RTL line is 2.0's. The outline, the macros and their places, the pins
and their order, the power grid and the spare cells are 2.0's at both
levels. The flow hangs each gate at its macro's clock pin behind a buffer,
on the tree net that clocks the macro with the registers (Jacinth-MLS Clock
Trees, section 1), and places every pin on its 2.0 shape (Jacinth-MLS
Floorplan and Scan Plan, section 3).

4.2 Reason
----------

Release 2.0 draws 105.11 mW in the sustained duplicate-heavy run at SS,
7.6% more than release 1.0. Its profile (run record prof20-01: Power
Profile of Release 2.0) showed that the 12 SRAM macros' clock pins take
29.03 mW, charged at every edge, while the macros are enabled on 54 to 59%
of the edges. The plan weighed four measures against that profile and
carried the one that reaches the 10% aimed at with the fewest cells and
no change of function.

4.3 Saving by measure
---------------------

The estimate and the figure of the sign-off's power check are given in
the following table, against release 2.0 (rel20-01).

===================== ============ ============ ============ ============
Level                 2.0          Estimate     2.2          Saving
===================== ============ ============ ============ ============
mls_slice             16.99 mW     14.76 mW     14.32 mW     2.67 mW, 15.7%
jacinth_mls           105.11 mW    92.14 mW     90.51 mW     14.60 mW, 13.9%
===================== ============ ============ ============ ============

The saving exceeds the estimate because a macro's read port now holds its
word on an idle edge, where 2.0's read port changed, so the logic that
reads it toggles less (the slice's combinational group fell by 0.18 mW).
The macro group fell by 2.31 mW in the slice and, at the top, by 4.12 mW in
the four tracker banks. The top's clock tree grew by 0.24 mW and its SLVT
leakage by 0.18 mW in the new layout (run record Release 2.2 Layouts).

4.4 Sign-off
------------

Release 2.2 was signed off by one ``make signoff`` in a clean clone of
commit ``c127313`` beside the locked limits and the locked bench (release
run rel22-01, 80 min 40 s). Both levels passed the sign-off with
``lock``, ``record`` and the power goals compared. The run ended with exit
status 2, because one own check, ``check-flat-timing``, failed after both
sign-off runs (run record rel22-01, section 3). The verdicts and figures
are given in the following table.

=================== ============================ ============================
Item                mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
Power goal          14.32 mW, at most 15.29      90.51 mW, at most 94.60
Static drop         0.32% of 0.6%                1.31% of 1.8%; 1.97% VDD and
                                                 2.04% VSS of 3% summed at
                                                 1.25x
Setup, hold         +44.3 ps, +8.8 ps            +73.0 ps, +9.1 ps
Flat top            ..                           setup +44.0 ps, hold -8.1 ps
                                                 at FF on ``out1_data[75]``
Function            every FIGURE line of the     the same; ID 0x4A4D0202 and
                    locked bench equals 2.0's    IDCODE 0x34A4D001 read on the
                                                 final netlist
Own checks          ..                           10 of 11 pass (views within
                                                 3.1 ps per port, hand-off
                                                 constraints within 1 ps)
=================== ============================ ============================

4.5 What the SoC sees
---------------------

The ID register reads 0x4A4D0202 and IDCODE 0x34A4D001. The block draws
90.51 mW with its slices in the duplicate-heavy run at SS, and the static
drop is 0.32% in each slice and 1.31% at the top. The pins, the outline and
the power grid are 2.0's, and the timing views are new, checked port by
port against the flat top (Jacinth-MLS Integration Notes, section 10).

4.6 Open items
--------------

The items that remain open are given in the following table.

====================================================== ================================================
Item                                                   Note
====================================================== ================================================
Flat top's hold at FF on the output ports              -8.1 ps in ``check-flat-timing`` against
                                                       +41.8 ps in the top's sign-off
Equivalence with 2.0's RTL                             fails at the gated macro clock pins (eq20-01);
                                                       the 2.2 netlists are proved equal to 2.2's RTL
Power measures P2 to P4 of the plan                    not carried; P4 estimated at up to 2.8 mW
Exact cancel-wait check on the RTL only                needs a probe of the tracker's queue writes
Duplicate-heavy link use                               860 against 850, as in 2.0
Throughput margin                                      997 against 995 permille, as in 2.0
Three top control mutants                              standing with written reasons
SRAM timing views                                      typical only
====================================================== ================================================


5 Release 2.1
=============

5.1 Change
----------

Release 2.1 is a metal-only revision of release 2.0. Its only functional
change is the identity: the ID register reads 0x4A4D0201 and IDCODE reads
0x24A4D001 (Jacinth-MLS Interface, section 5.4). The base layers are
2.0's, and so are the slice, the ports, the pins, their order, the outline
and the clock tree. The change is made on the routed 2.0 top with spare
cells that 2.0 placed, three XOR2x1 gates and two tie cells of four spare
groups, by ``make eco21`` (run record eco21).

5.2 Reason
----------

Release 2.0 reads the same ID and IDCODE as 1.0 and 1.1, although its
crossbar order differs at the ports (copies of a duplicate leave at
different edges, and cancels withdraw buffered copies). Neither the SoC's
driver nor the production test program could tell the parts apart, so a
driver could not choose the right cancel handling and a tester could not
bin the parts.

5.3 Sign-off
------------

Release 2.1 was signed off by one ``make signoff-21`` in a clean clone of
commit ``ded3b41`` (release run rel21-01, 74 min 14 s, exit status 0). It
rebuilt release 2.0 from RTL bit for bit, made the ECO and signed off both
levels in their 2.1 configurations with the locked limits unchanged and
compared (``lock`` passed). The verdicts and figures are given in the
following table.

=================== ============================ ============================
Item                mls_slice_21                 jacinth_mls_21
=================== ============================ ============================
Verdict             SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks
Frozen              netlist, ports, clock tree:  base layers, ports, pins, pin
                    0 added, removed, resized,   order, outline, clock tree: 0
                    moved                        added, removed, resized,
                                                 moved; 30 nets rerouted
Setup, hold         +58.3 ps, +8.0 ps            +53.5 ps, +9.4 ps
Identity            ..                           ID 0x4A4D0201, IDCODE
                                                 0x24A4D001 in the bench and
                                                 on both netlists
Own checks          ..                           10 of 10 pass, views within
                                                 1.9 ps of the flat top
=================== ============================ ============================


5.4 What the SoC sees
---------------------

The ID register reads 0x4A4D0201 and IDCODE reads 0x24A4D001. Every other
register, port, timing view figure, power and drop figure is 2.0's within
the sign-off's tolerance (Jacinth-MLS Integration Notes, section 9). The
top's timing views of 2.1 are written with the adders' carry-to-sum arcs,
so the 7.2 ps by which 2.0's delivered SS view was optimistic on the
``fb`` inputs' setup is gone (Jacinth-MLS Own Checks, section 13.1).

5.5 Open items
--------------

The items that remain open are given in the following table.

====================================================== ================================================
Item                                                   Note
====================================================== ================================================
Exact cancel-wait check on the RTL only                needs a probe of the tracker's queue writes;
                                                       the sign-off bench keeps the port-only bound
Views check compares the worst path of each port group the per-port comparison was a probe
2.0's delivered top views                              7.2 ps optimistic on the ``fb`` inputs' setup
Duplicate-heavy link use                               860 against 850, as in 2.0
Throughput margin                                      997 against 995 permille, as in 2.0
Three top control mutants                              standing with written reasons
SRAM timing views                                      typical only
====================================================== ================================================


6 Release 2.0
=============

6.1 Change
----------

Release 2.0 is the next tape-out revision of the block, built from RTL at
both levels. The top's crossbar now serves each link on its own: a link
takes, for each slice, the oldest of the first four decisions of that
slice's buffer that still holds a copy for it, with the four slices taking
turns on each link. A duplicate's two copies can leave at different edges,
a cancel withdraws its copy if that copy has not yet left, and a finished
decision leaves the buffer from any of its first four places (Jacinth-MLS
Interface, section 4.5). Release 1.1's tie order is folded into the RTL,
and the BIST signature's fold now weights each lane so that whole-word
errors change it (Jacinth-MLS Test Access and Reset, section 2.3). Both
levels carry spare cells for metal-only changes.

The organization was chosen with the crossbar rate model among eleven
candidates as the smallest that clears 850 words per link with margin
(Jacinth-MLS Specification, section 4.4), reviewed (Jacinth-MLS Design
Review, V1 to V9) and modelled in Murphi (Jacinth-MLS Protocol Models,
section 4) before the RTL was taken.

6.2 Reason
----------

Releases 1.0 and 1.1 carried a word on each link in only 650 of 1,000
cycles of the sustained duplicate-heavy run, and each slice accepted 390
descriptors per 1,000 cycles against a bound of about 600, because the
crossbar granted only the head of each slice's FIFO (run record
Duplicate-heavy link use, cls-01 to cls-05). The figures of that run
before and after the change are given in the following table.

============================================== =========== ===========
Figure (dup_heavy window, 10,000 cycles)       Release 1.1 Release 2.0
============================================== =========== ===========
Words per link per 1,000 cycles                649         860
Descriptors accepted per slice per 1,000       392         537
Share of the acceptance bound                  65.0%       89.1%
Link-cycles with a copy (permille)             521         684
Link-cycles with a cancel (permille)           128         176
Link-cycles idle (permille)                    349         139
============================================== =========== ===========

In release 2.0 a link is idle only where no buffered copy asks for it (32
permille) or where its copies wait beyond the first four entries of their
buffers (107 permille). The acceptance run keeps 997 permille, 11 cycles
and a backlog of 5 cycles. In ``dup_skew``, with unequal link costs, the
cheaper link still carries the most words (948, 875, 804 and 756 per 1,000
cycles from the cheapest).

6.3 Sign-off
------------

Release 2.0 is commit ``4558421``. Its release run ``rel20-01`` was one
``make signoff`` from a clean clone of that commit (``git checkout
4558421``), in 67 min 10 s, ending with exit status 2 from the own checks (run record Release Run of 2.0). Both levels are
signed off, with the locked limits unchanged and the duplicate-heavy goals
in the top's configuration. The verdicts and figures are given in the
following table.

=================== ============================ ============================
Figure              mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
Setup slack         +58.3 ps                     +53.5 ps
Hold slack          +8.0 ps                      +9.4 ps
Static drop         0.40% (share 0.6%)           1.65% VDD, 1.55% VSS (1.8%)
Power               16.99 mW                     105.11 mW
Cells synthesized   14,602                       31,431 own (ceiling 32,000)
Coverage            100% lines, 100% branches    100% lines, 100% branches
Mutants             30/30, 20/20                 30/30, 17/20
Goals               ..                           860 words per link (850),
                                                 0.891 of the bound (0.85)
Own checks          10 of 11 pass; check-views   (both levels)
                    misses by 2.2 ps
=================== ============================ ============================

6.4 Boundary of the slice
-------------------------

The slice's pins, pin order, outline and LEF abstract keep release 1.0's
places. Its acceptance rule stands: a decision still counts until it
finishes at the top and the top still releases at most one decision of a
slice at an edge, so ``dec_release`` means what it meant. Inside the slice
only the tie order and the signature's fold changed.

6.5 What the SoC sees
---------------------

The block's ports, stream words and registers are unchanged. The SoC sees
the following differences, which the Jacinth-MLS Integration Notes list in
section 8.

* Copies of different flows can pass one another on a link, and the two
  copies of a duplicate can reach their links at different edges. Copies of
  one flow still leave each link in acceptance order, and an uncontended
  duplicate still sends both copies at ``d + 11``.
* A cancel can reach a link whose copy was withdrawn before it left. The
  link must ignore a cancel for a copy that it does not hold. The block
  takes a withdrawn copy's airtime off the backlog itself.
* The oldest cancel of a link's queue is loaded by the second edge at
  which the link's output register is free, and any cancel within 8.
* A link must not make the fall of ``out{l}_stop`` wait for a feedback
  ready.
* The fault-free BIST signature is 0x86BD (0x68B1 in releases 1.x), and an
  address-decoder fault now changes it.

6.6 Open items
--------------

The items that stay open are given in the following table.

====================================================== ================================================
Item                                                   Figure
====================================================== ================================================
Margin of the duplicate-heavy link use                 860 against 850; the rate model falls near 850
                                                       at cancel delays of 30 to 100 edges
Throughput margin of the acceptance run                997 against 995 permille
Top mutants in control logic that no test answers      3 of 20, reasons written
SRAM timing views typical only                         SRAM path figures are estimates
Murphi model of the crossbar                           checked at buffers of 2 with a look-ahead of 1
Cancel-wait check in the bench                         bounds from the latest queue entry the tracker
                                                       allows, so looser than the interface's bound
Top's timing view against the flat top                 7.2 ps optimistic on the fb inputs' setup at SS,
                                                       against 5 ps; cause not established
====================================================== ================================================

7 Release 1.1
=============

7.1 Change
----------

Release 1.1 is a functional ECO of release 1.0 in the slice. Links with
equal predictions are now ranked in the descriptor's tie order, from link
``(flow + seq) mod 4`` upwards (Jacinth-MLS Interface, section 4.1), where
release 1.0 took the lowest index. A smaller prediction still always wins,
a duplicate still goes to the two eligible links with the smallest
predictions, and latency, backlog timing, pins, outline and the slice's
LEF are unchanged. The top's logic and layout are unchanged. Its GDS takes
the ECO slice, and its timing views are written with the slice's new views.

The RTL of release 1.0 and the scripts that build it stay as they are. The
change is the patch ``eco/rtl.patch`` of commit ``7bce5f2``, with
``eco/tb.patch`` and ``eco/model.patch`` for the testbench and the
reference model, and ``make eco`` of that commit applies it on the routed 1.0 slice: the input cones of the select
stage's registers are taken from the patched RTL's own synthesis and put
into a copy of the routed database, the new cells are placed with every
released cell held, then repair, incremental routing, fill and GDS follow.
One ECO layout serves all four placements.

7.2 Reason
----------

Release 1.0 carried a word on each link in only 650 of 1,000 cycles of the
sustained duplicate-heavy run. The run record Duplicate-heavy link use
classifies every decision and link-cycle of that run. Its figures before
and after the change are given in the following table.

============================================== =========== ===========
Figure (dup_heavy window, 10,000 cycles)       Release 1.0 Release 1.1
============================================== =========== ===========
Same-cycle collisions (single copies)          3,165       3,318
Same-cycle collisions that are ties            0           0
Own-lag collisions                             8,004       8,390
Own-lag collisions that are ties               0           0
Link-cycles idle, no head asks (permille)      209         214
Link-cycles idle, head waits on another link   111         107
Link-cycles reserved after a cancel            29          28
Words per link per 1,000 cycles                650         649
Descriptors accepted per slice per 1,000       390         392
============================================== =========== ===========

The sustained window holds no tie, so the change leaves its figures where
they were. Its cause is the crossbar, which grants only the head of each
slice's FIFO: the four heads ask for 2.9 links on average, as independent
choices would, and the crossbar order caps such traffic near 667 words per
link (Jacinth-MLS Specification, section 4.4). The tie order is released
because ties are common outside that window: 11 of the testbench's 12 runs
decide tied descriptors at the start of traffic, and release 1.0 sent every
tie, and every descriptor once all backlogs saturate, to link 0. The target
of 850 words per link and 85% of the bound stays missed after three
attempts and needs queues by link at the top.

7.3 Sign-off
------------

Release 1.1 is commit ``7bce5f2``. Its release run ``rel11-01`` was one
``make signoff-eco`` from a clean clone of that commit (``git checkout
7bce5f2``), in 57 min 40 s: it rebuilt release 1.0 bit for bit, applied
the ECO, ran the sign-off command at both levels and the own checks on the
ECO layouts (run record Release Run of 1.1). Neither level is signed off.
The verdicts and figures are given in the following table.

=================== ============================ ============================
Figure              mls_slice                    jacinth_mls
=================== ============================ ============================
Verdict             SIGNOFF OPEN: 29 passed,     SIGNOFF OPEN: 29 passed,
                    goals open                   levels open
Setup slack         +51.0 ps                     +52.9 ps
Hold slack          +7.6 ps                      +7.9 ps
Static drop         0.40% (share 0.6%)           1.38% (share 1.8%)
Power               16.26 mW                     97.94 mW
Mutants             30/30, 20/20                 30/30, 17/20
Own checks          CHECKS PASS, 10 checks       (both levels)
=================== ============================ ============================

The slice's open goals are the duplicate-heavy targets (649 words per link
per 1,000 cycles against 850, 0.650 of the acceptance bound against 0.85),
listed in ``signoff/pending``. The top's ``levels`` check reads the slice's
OPEN verdict, and every other check of the top passed. The hand-off's
resolved constraints are release 1.0's, and their check was not run on
the ECO layouts.

7.4 ECO figures
---------------

The sign-off's comparison of the ECO slice with the routed 1.0 slice is
given in the following table.

================================== ============
Figure ([frozen], mls_slice)       Value
================================== ============
Cells added                        335
Cells removed                      316
Cells resized                      112
Cells moved                        20
Nets rerouted                      1,051
Ports, pins, pin order, outline    unchanged
Clock tree                         unchanged
================================== ============

The removed cells are the old cones of the select stage's registers, and
the added ones their new cones and five repair buffers. The resized and
moved cells come from setup repair of the new cones, which started 158 ps
short before the new cells were buffered. The top's [frozen] table holds
its ports, netlist, placement, clock tree, pins and outline unchanged.

7.5 Open items
--------------

The items that stay open are given in the following table.

====================================================== ================================================
Item                                                   Figure
====================================================== ================================================
Link use in the sustained duplicate-heavy run          649 against 850 words per link per 1,000 cycles;
                                                       best attempt 707 with a crossbar change
Acceptance in that run                                 65% of the bound against 85%
Cancel loading not checked against its turn            the bench passes a crossbar whose cancels wait
Resolved constraints of the hand-off                   release 1.0's; check not run on 1.1
Throughput margin of the acceptance run                997 against 995 permille
BIST signature blind to address-decoder faults         fail bits catch them
Top mutants in control logic that no test answers      3 of 20 (99, 100, 107), reasons written
SRAM timing views typical only                         SRAM path figures are estimates
====================================================== ================================================

8 Release 1.0
=============

8.1 Delivered
-------------

Release 1.0 is commit ``b192f75``. ``make all`` builds every view from a
checkout of that commit (``git checkout b192f75``) and gathers it under
``build/handoff/LEVEL/``, as given in the following table.

=================== ============================================ ============================================
View                mls_slice                                    jacinth_mls
=================== ============================================ ============================================
Layout              ``mls_slice.gds``, ``mls_slice.def``         ``jacinth_mls.gds``, ``jacinth_mls.def``
Netlist             ``mls_slice.v``                              ``jacinth_mls.v``
Parasitics          ``mls_slice.spef``                           ``jacinth_mls.spef``
Abstract            ``mls_slice.lef``                            ``jacinth_mls.lef``
Timing              ``mls_slice_{ss,tt,ff}.lib``                 ``jacinth_mls_{ss,tt,ff}.lib``,
                                                                 ``jacinth_mls_scan_{ss,tt,ff}.lib``
Constraints         ``constraints/mls_slice_MODE_CORNER.sdc``    ``constraints/jacinth_mls_MODE_CORNER.sdc``
=================== ============================================ ============================================

The constraints are resolved SDC for the modes func, shift, capture and
bist at SS, TT and FF, with the project's own files under
``constraints/source/``. The scan protocol is the Jacinth-MLS Scan Protocol
document, the BIST and TAP simulation results are run bist-handoff, and the
integration notes are the Jacinth-MLS Integration Notes.

8.2 Sign-off
------------

Release 1.0 is commit ``b192f75``. Its release run
``rel-03`` was one ``make signoff`` from a clean clone of that commit: it
rebuilt both levels to GDS, ran the sign-off command at both levels and
the project's own checks, and ended with SIGNOFF PASS at both levels and
all 11 own checks passed, in 1 h 0 min 17 s. Every figure equals the
recorded whole runs ``signoff-slice-05`` and ``signoff-top-09`` and the
earlier release run ``rel-02`` on ``e1cfcdf``; the commits between them
changed only documents and records. The record ``runs/release-1.0.rst``
follows that commit, since it names it. The verdict
and figures of each level are given in the following table.

=================== ======================= =======================
Figure              mls_slice               jacinth_mls
=================== ======================= =======================
Verdict             SIGNOFF PASS (29)       SIGNOFF PASS (30)      
Setup slack         +56.4 ps                +52.9 ps 
Hold slack          +7.6 ps                 +7.9 ps  
Static drop         0.40% (share 0.6%)      1.38% (share 1.8%)
Summed drop, 1.25x  2.23% of 3%             (both levels)
Power               16.19 mW                97.67 mW 
Die                 127.008 x 58.32 um      185.76 x 276.75 um
=================== ======================= =======================

8.3 Open items
--------------

The items that stay open are given in the following table.

====================================================== ================================================
Item                                                   Figure
====================================================== ================================================
Link use in the sustained duplicate-heavy run          650 words per link per 1,000 cycles (section
                                                       1.2 gives the cause)
Throughput margin of the acceptance run                997 against 995 permille
BIST signature blind to address-decoder faults         fail bits catch them, signature 0x68B1 unchanged
Top mutants in control logic that no test answers      3 of 20 (99, 100, 107), reasons written
SRAM timing views typical only                         SRAM path figures are estimates
Cells against the earlier size estimate                83,599 logic cells in all levels against 104,000
====================================================== ================================================
