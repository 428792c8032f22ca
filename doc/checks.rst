.. ===========================================================================
.. checks.rst - the project's own checks beside the sign-off command
.. ===========================================================================

==============================
Jacinth-MLS Own Checks
==============================

1 Design
========

The sign-off command judges each level on its own. It does not trace or
shift the scan chains, does not time the two levels flat, and does not add
up what the levels share (utilization of the partition against its plan,
the threshold-voltage mix, the top's outline and the static drop summed over
both levels). The project's own checks cover these, each as a make target
that prints one verdict line and exits non-zero on a miss. A check whose
input is missing or unreadable, or whose tool stops, times out or leaves a
report incomplete, fails in the same way.

The checks are given in the following table.

======================= ================================================ ==========================
Target                  Measures                                         Limit
======================= ================================================ ==========================
check-chains            Chains traced in each level's netlist            6 and 8 chains, 110%
check-scan              Four-state shift of every chain                  Length and data exact
check-reset-x           Control outputs after reset, four states         Never unknown
check-flat-timing       Every port's worst setup and hold, flat, against 0 ps; the top side within
                        the top's own sign-off, 4 modes, SS and FF       1 ps of the sign-off
check-clocks            Clock arrival at the port registers, flat        5% of period or 30 ps
check-arrivals          Slices' mean clk_core arrival against the top's  12 ps at SS and FF
                        own registers, flat
check-utilization       Slice core utilization                           53% to 64%
check-vt                SLVT share of the cells of each level            28%
check-outline           Top aspect, slice places, channels               1.4 to 1.6, 12 um
check-ir                Static drop of both levels, at 1.25 times        3%
======================= ================================================ ==========================

``make checks`` runs them all and names those that missed. On the final
netlists it also holds the result to ``signoff/pending``: a check that
fails must stand there in a row under its own name (a key without a
colon) with its figure and the run that gave it, and a row whose check
passes must be removed, or ``make checks`` fails
(``scripts/check_pending.py``). ``make check-faults`` repeats the planted
faults of section 12, each of which must fail with its expected line. The tools that run each step are
named in ``tools/``.

2 Inputs
========

``CHECK_STAGE`` selects the netlists, layouts and parasitics, and each path
can also be given on the command line. The inputs are given in the
following table.

=================== =============================================== ===========================================
Variable            placed (default)                                final
=================== =============================================== ===========================================
SLICE_NETLIST       build/mls_slice/placed.v                        build/mls_slice/final.v
TOP_NETLIST         build/jacinth_mls/placed.v                      build/jacinth_mls/final.v
SLICE_DEF, TOP_DEF  placed.def of each level                        final.def of each level
Parasitics          Estimated from each level's placed database     build/signoff/NAME/parasitics/CORNER.spef
SLICE_SPEF,         One file for every corner of its level          One file for every corner of its level
TOP_SPEF
SLICE_REPORT        build/signoff/mls_slice/report.json             The same
TOP_REPORT          build/signoff/jacinth_mls/report.json           The same
=================== =============================================== ===========================================

The placed parasitics are the placer's estimate (``estimate_parasitics
-placement``) and stand in until a level is routed. The placed netlists
have no clock tree, so flat timing keeps ideal clocks there and the clock
check cannot be judged.

3 Chain Count and Balance
=========================

``scripts/check_chains.py`` follows each chain from ``scan_in[i]`` over
``SI`` and ``QN``, through buffers, inverters, lockup latches and the scan
ports of the slice copies, to a ``scan_out`` port. A chain must end on its
own ``scan_out[i]``, each slice chain must be used exactly once at the top,
and every scan flop must lie on one chain. The slice must have 6 chains and
the top 8, and no chain may exceed 110% of its level's mean length (Jacinth-MLS
Specification, section 5). At the top a chain's length counts the slice
chains that it passes.

4 Scan Shift
============

``scripts/scan_flush.py`` writes a testbench that holds ``scan_en`` and
``test_mode`` high and shifts at 100 MHz, runs it in four states from an
unknown start, and judges the values sampled at every ``scan_out`` before
each rising edge. Each chain gets 0011 repeated, rotated by its number, over
its length and 64 cycles more, then zeros with a single one that is placed
apart for each chain. The check passes when every output is known from the
chain's traced length on, equals the input of that many cycles earlier
(inverted when the chain has an odd number of stages), and the single one
arrives after exactly that many cycles. It runs on the slice alone and on
the whole block (the top's netlist with the slice's netlist in all four
copies).

The cells are the kit's models, copied at run time in both threshold
flavours with their timing checks taken out. Flop and latch outputs get a
10 ps delay, because in a simulation without delays a flop behind a clock
buffer or clock gate would otherwise take the new value of a flop clocked
before it.

5 Control Outputs After Reset
=============================

``scripts/reset_xcheck.py`` writes a four-state testbench that starts every
flop and macro word unknown, holds the data inputs low (``tms``,
``ahb_hready`` and the ``out`` ready inputs high), and asserts all
resets from time 0 (``rst_core_n`` for 32 core cycles, ``rst_fabric_n`` for
16 fabric cycles, ``trst_n`` for two TCK cycles). The control outputs are
sampled at every falling edge of the core clock until 1,500 core cycles,
after the sweep and the opening of the ports. The check starts at 10 fabric
cycles (22.2 ns), when the core and fabric resets have been low for more
than their minimum lengths (``trst_n`` acts at once), and fails on any
unknown or floating sample. The outputs are every
ready and valid output, ``ahb_hreadyout``, ``ahb_hresp`` and ``tdo`` at the
top, and in the slice ``desc_ready``, ``fb_ready``, ``dec_valid``,
``add_valid``, ``cfg_done``, ``bist_done`` and ``busy`` (8 cycles into a
16-cycle ``rst_n``, over 800 cycles).

6 Flat Timing
=============

``scripts/flat_timing.tcl`` reads the slice's and the top's netlists, links
the top, reads the top's parasitics and the slice's parasitics once under
each of ``u_slice0`` to ``u_slice3`` (``read_spef -path``), and reads the
mode's constraints from ``constraints/jacinth_mls/``. With a clock tree at
both levels the clocks are propagated and the port budgets follow the
tree's mean arrival. Each of func, shift, capture and bist is timed at SS
and FF in a session of its own, so no generated latency mixes corners.
``scripts/flat_timing.py`` tabulates worst setup and hold and fails on any
negative slack or a missing session. The limit is the sign-off command's
slack rule, applied to paths that cross the slice boundary and to the
slices' own paths under the top's clocks.

From release 2.3 every session also writes each port's worst setup and
hold slack, and the same table is written for the top side: the top's
routed DEF with the slices' timing views, read in the open timer with the
same constraints, libraries and parasitics as the top's own sign-off. The
layout tool's session and the open timer pick the constraints' reference
register near the mean by different rules, and the open timer's pick is
the sign-off's, so the top side gives the sign-off's worst output slack of
every mode and corner, which the check requires within 1 ps. Both sides
read run-time copies of the sequential libraries whose clock-gate delay
arcs carry no condition (``scripts/liberty_icg.py``), as the sign-off
reads them. The check fails on any port whose flat slack is negative and
on a port timed on one side only, and writes the flat and top worst
slacks and the largest difference of each interface, mode, corner and
check to ``ports.rpt``. The flat side keeps release 2.2's session in the
layout tool and its reference, the constraints' mean over every register
of the block. The sessions run four at a time.

7 Clocks at the Port Registers
==============================

In the functional sessions, the rising-edge flops that a data port
reaches, or that reach a data port, are collected across the hierarchy
(slice flops included, macros and latches left out) with their early and
late clock arrivals. ``scripts/check_clocks.py`` takes the midpoint of
each, reports the mean (the insertion delay) and the spread per clock and
corner, and fails when any flop lies further from its clock's mean than the
larger of 5% of the period and 30 ps. This is the sign-off command's clocks
rule for ASAP7, applied here with the slices' own netlists loading the
top's tree. The limits are 55.6 ps for ``clk_core``, 111.1 ps for
``clk_fabric`` and 2 ns for ``tck``. In the current netlists every port
path starts or ends at a top flop, since the top registers each stream
beside its pins.

7.1 Slices against the top
--------------------------

The functional sessions also write every rising-edge register of each
clock with its arrival, midway between early and late, its group (a slice
or the top) and the interfaces whose ports it serves.
``scripts/check_arrivals.py`` gives the mean of the top's own clk_core
registers, of all slices' and of each slice's, of the block and of the
port registers of each interface, and fails where the slices' mean or one
slice's mean lies more than 12 ps from the top's own at SS or FF. The
budget is derived in Jacinth-MLS Clock Trees, section 2.1. On release 2.2's
layouts it fails with the slices 45.9 ps (SS) and 41.1 ps (FF) after the
top's registers (flat22-05).

8 Slice Utilization
===================

``scripts/check_utilization.py`` divides the area of the slice's cells,
taps and macros (fill and decap left out) by its core, taken as the extent
of its rows. The outline sizes the core at 54% with every flop at its scan
size, and cells are only added after it, so a figure under 53% means that
cells were lost. The clock tree and repair have added 8 to 24% to the cell
area of ASAP7 blocks between the scan netlist and routing. With 24% more
than the outline's 2,911.1 um2 of cells, beside 32.8 um2 of taps and
1,053.4 um2 of macros in a core of 7,339 um2, the figure reaches 64%, the
upper bound.

9 Threshold Voltages
====================

``scripts/check_vt.py`` counts the standard cells of each level's netlist
by flavour (taps, fill and decap left out). SLVT may be at most 28% of the
cells, and every flop, latch, clock gate and clock-tree buffer must be LVT
(Jacinth-MLS Specification, section 6).

10 Top Outline
==============

``scripts/check_outline.py`` reads the top's DEF and the slice's LEF. The
die must be 1.4 to 1.6 times as tall as it is wide (planned 1.5), the four
slices must stand in R0, south to north in order, with their west edges in
line and within the 6.048 um west strip of the die, and no channel between
slices (or below slice 0) may exceed 12 um (Jacinth-MLS Floorplan and Scan
Plan, section 5).

11 Static Drop Over Both Levels
===============================

``scripts/check_ir.py`` reads the drop of each supply net from the sign-off
reports of both levels (the items ``drop/VDD`` and ``drop/VSS`` of the
check ``ir``), adds the slice's and the top's, and scales the sum by 1.25,
since static drop follows current. The result must be at most 3% on every
rail (Jacinth-MLS Specification, section 6). A level over its own share
(0.6% slice, 1.8% top) is noted, since the sign-off command judges that.

12 Planted Faults
=================

Each check was seen to fail once on a bad input. ``make check-faults``
plants the faults again and requires each failure line. The faults and the
lines printed on the placed netlists of release 2.3 (run faults23-01) are given
in the following table.

=================== ================================================= ===================================================
Check               Planted fault                                     Line printed
=================== ================================================= ===================================================
check-chains        Slice netlist with ``SI`` of flop 400 of chain 2  FAIL  mls_slice chain 2: after 400 flops the chain
                    left open (``scripts/netlist_fault.py chain``)    reaches nothing
check-scan          The same netlist                                  FAIL  chain 2: 2255 unknown bits at scan_out[2]
check-reset-x       Slice netlist with the input of the               FAIL  desc_ready unknown at 8896 ps
                    ``desc_ready`` port buffer left open
check-flat-timing   func at SS with 900 ps more setup uncertainty     FAIL  func SS: setup slack -1192.9 ps, ...
                    on clk_core (tests/cases/timing)
check-clocks        A port register 80 ps late (tests/cases/clocks)   FAIL  SS clk_core: u_xbar.ready_q[0]/CLK is
                                                                      +63.8 ps from the mean, limit 55.6
check-utilization   Four rows packed to 87.5% (tests/cases/           UTILIZATION FAIL: 87.5% is outside 53 to 64%
                    utilization)
check-vt            Three of five cells in SLVT (tests/cases/vt)      FAIL  mls_slice: SLVT is 60.0% of the cells
check-outline       Slice 2 flipped and 20.8 um above slice 1         FAIL  u_slice2 stands in FS, wanted R0
                    (tests/cases/outline)
check-ir            Slice VDD drop of 0.9% (tests/cases/ir)           FAIL  VDD: 3.06% at 1.25 times the workload
check-arrivals      Slices 30 ps after the top's registers (tests/    FAIL  SS clk_core: slices +30.0 ps against the
                    cases/arrivals)                                   top's own registers, budget 12.0
Pending list        A row for a passing check, and a failed check     FAIL  check-flat-timing is listed but passed, so
                    without a row (tests/cases/pending)               its row must go
=================== ================================================= ===================================================

The netlist copies are written under ``build/`` from the current netlist,
and the other inputs are kept in ``tests/cases/``.

13 Results
==========

The results of ``make checks CHECK_STAGE=final`` on release 2.0's routed
netlists (layout2-08) with the sign-off's parasitics are given in the
following table. The release run rel20-01 repeats them on its own rebuilt
layouts (run record Release Run of 2.0).

=================== ==================================================================
Check               Result
=================== ==================================================================
check-chains        Pass: slice 830 to 831, top 3,652 and 3,653 (100.0% of the mean)
check-scan          Pass: slice 2,655 cycles, block 11,127 cycles
check-reset-x       Pass: no control output of either level unknown after reset
check-flat-timing   Pass: worst setup +48.9 ps at SS, worst hold +8.0 ps at FF, over
                    func, shift, capture and bist
check-clocks        Pass: see section 14
check-utilization   Pass: 60.1%
check-vt            Pass: SLVT 6.0% of the slice's cells, 11.4% of the top's
check-outline       Pass: 185.760 x 276.750 um (1.490)
check-ir            Pass: 2.57% on VDD and 2.45% on VSS at 1.25 times the workload,
                    both levels summed (slice 0.404%, top 1.651% and 1.552%)
check-views         Fail with the views of release 2.0: 120 paths, largest difference
                    7.2 ps against 5 ps, on the ``fb`` inputs' setup at SS (view
                    472.6 ps, flat 465.4 ps), the same path 3.4 ps at FF. Pass with
                    the views written again from the same layout by the current
                    abstract script: largest difference 1.9 ps (section 13.1)
check-handoff-sdc   Pass: 12 modes and corners of each level within 1 ps
=================== ==================================================================

Release 1.0's figures are in its release run's record
(``runs/release-1.0.rst``): every check passed, the views within 2.7 ps.

13.1 Views of Release 2.0
-------------------------

The views of release 2.0 are optimistic on the ``fb`` inputs' setup into
``u_tracker.g_bank[2].u_bank.ack_room`` because the layout tool's model
writer follows no timing arc that starts at an output pin, while the timer
does. The sum output SN of the full adder FAx1 (and of the half adder
HAxp5) has an arc from each input and one from the cell's own carry output
CON. On this path the data reach SN of ``_54570_`` (FAx1) from A through
CON in 53.2 ps at SS, against 46.2 ps by the direct arc, so the view's
setup arc for a rising ``fb2_valid`` is 108.5 ps where its own session
times 115.5 ps. With the CON to SN arcs cut, that session times 108.45 ps,
the view's figure. The remaining 0.2 ps are small differences at the
ports: the flat top times the same arc 0.1 ps longer than the view's
session, and the SoC's drivers lower the flat top's arc by 0.8 ps and the
view's table by 0.9 ps. The drivers' 7.0 ps on the capture clock, which
the earlier probes measured, reach the view as well through its clock
pin's capacitance and transition tables. The capture clock reaches this
endpoint and the worst ``st`` input's endpoint through the same tree down
to their leaf buffers, with no clock gate (301.9 and 302.2 ps from the pin
in the view's session), and a view whose budgets count from the clock pin
in place of the registers' mean arrival is the same file.

The abstract script now annotates each input-to-sum arc of these adders
with the envelope of its own delay and the way through the carry before
the model is written (3,821 to 3,850 arcs of 654 cells in each view of the
top, with VIEW_OUTPUT_ARCS=1). With the annotation the slice's views moved
by 0.0002 ps in one minimum period, so they are written without it and
stay byte-identical to release 2.0's, which the top's layout reads. Written again from the routed 2.0 database,
none of the top's six views is more than 0.01 ps optimistic against its own
session on the worst setup and hold of any port at zero port transition,
against up to 7.0 ps at SS, 4.8 ps at TT and 3.3 ps at FF before. The
largest differences of ``make check-views`` with both sets of views are
given in the following table. Only the ``fb`` inputs' setup changed, and
the planted faults of ``make check-views-fault`` still fail with their
lines.

====== ====== ============================== ==================================
Mode   Corner Views of release 2.0           Views written again
====== ====== ============================== ==================================
func   SS     +7.2 ps, ``fb`` inputs' setup  +1.9 ps, ``desc`` outputs' hold
                                             (``fb`` inputs' setup +0.2 ps)
func   FF     +3.4 ps, ``fb`` inputs' setup  +1.3 ps, ``desc`` inputs' hold
                                             (``fb`` inputs' setup +0.1 ps)
scan   SS     +7.2 ps, ``fb`` inputs' setup  +1.9 ps, ``desc`` outputs' hold
                                             (``fb`` inputs' setup +0.2 ps)
scan   FF     +3.4 ps, ``fb`` inputs' setup  +1.3 ps, ``desc`` inputs' hold
                                             (``fb`` inputs' setup +0.1 ps)
====== ====== ============================== ==================================

The hand-off views under ``build/handoff/`` and those of the release run
rel20-01 were written before the change and keep the 7.2 ps until the
top's views are written again.

13.2 Views Compared per Port
----------------------------

The figures above compare the worst path of each port group. ``make
check-views`` now compares every port. For each mode and corner (func and
scan at SS and FF) one session of the flat top and one through the view
time all 1,401 ports, giving each input the worst setup and hold slack of
the paths that start at it and each output that of the paths that end at
it. The budgets still count from the clock pin, the flat top still reads
each level's ``final.spef`` (the parasitics the views are written from),
and the tolerance is still 5 ps. The check fails when a port differs by
more than the tolerance, when only one side times a port, when a port of
the LEF has no line in a session's report, or when a report line cannot be
parsed or the report lacks its closing line. Ports without a timed path on
either side are listed as untimed (262 in func and 261 in scan, which are
the clock ports, the mode pins held constant and the data bits that
neither reach nor leave a register). Every port's flat and view slack and
their difference go to ``ports.rpt`` in ``VIEWS_OUT``, and the worst
difference of each mode and corner and a FAIL line for each port beyond
the tolerance are printed. The whole check takes under a minute at four
threads. Over each former group the smallest per-port slack equals the
group's figure of the earlier runs (240 of 240 on both sets of views).

The check was run on the views of release 2.0 (run views22-2.0) and on
those written again with the carry-to-sum annotation (run views22-fixed),
both against the routed 2.0 layout. The largest differences are given in
the following table.

====== ====== ================================= ====== ================================= ======
Mode   Corner views22-2.0                       Over   views22-fixed                     Over
                                                5 ps                                     5 ps
====== ====== ================================= ====== ================================= ======
func   SS     +7.2 ps, ``fb2_valid`` setup      9      -3.8 ps, ``desc1_data[31]`` setup 0
func   FF     -3.6 ps, ``desc0_data[31]`` setup 0      -3.6 ps, ``desc0_data[31]`` setup 0
scan   SS     +7.2 ps, ``fb2_valid`` setup      9      -3.8 ps, ``desc1_data[31]`` setup 0
scan   FF     -3.6 ps, ``desc0_data[31]`` setup 0      -3.6 ps, ``desc0_data[31]`` setup 0
====== ====== ================================= ====== ================================= ======

The run views22-2.0 fails on the setup of nine ``fb`` inputs at SS in both
modes: ``fb2_valid``, ``fb2_data[24]`` and ``fb2_data[25]`` by +7.2 ps,
``fb0_valid`` by +6.9 ps, ``fb0_data[24]`` and ``fb0_data[25]`` by +6.6 ps,
and ``fb3_valid``, ``fb3_data[24]`` and ``fb3_data[25]`` by +5.5 to +5.7 ps,
each into its bank's ``ack_room`` register. The group check saw only the
first of them. At FF the same ports are off by at most +3.4 ps. The run
views22-fixed passes, with these ports within +0.6 ps. Its most optimistic
port is ``desc0_data[31]`` hold at FF (+3.4 ps), and its largest
differences are pessimistic ones on the ``desc`` data inputs' setup, which
the group figures did not show.

The planted faults of ``make check-views-fault`` on the views of
views22-fixed still fail. The lengthened ``desc2_ready`` now prints
``FAIL  func SS desc2_ready out setup: view -280.1 ps, flat -205.7 ps, off
by -74.4 ps``, and its hold fails by +59.1 ps as well.

14 Clock Arrival at the Port Registers
======================================

The insertion delay (mean arrival) and the spread of the routed block's
port flops on release 2.0's layouts (layout2-08) are given in the following
table.

======== =========== ========== ============== ============ ============
Corner   Clock       Flops      Insertion (ps) Spread (ps)  Limit (ps)
======== =========== ========== ============== ============ ============
SS       clk_core    843        337.8          13.6         55.6
SS       clk_fabric  85         369.0          0.6          111.1
SS       tck         8          134.3          0.1          2,000
FF       clk_core    843        211.4          7.7          55.6
FF       clk_fabric  85         217.0          0.9          111.1
FF       tck         8          84.4           0.1          2,000
======== =========== ========== ============== ============ ============
