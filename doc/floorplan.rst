.. ===========================================================================
.. floorplan.rst - floorplans, power grids and scan plan of both levels
.. ===========================================================================

=====================================
Jacinth-MLS Floorplan and Scan Plan
=====================================

The four slices stand in one column on the west side of the die, south
(slice 0) to north (slice 3), with the top's logic in an east column beside
them. Descriptors enter each slice from the west, the pipeline runs east,
and everything that a slice exchanges with the top leaves its east edge
toward the column. Both outlines are sized from release 1.0's synthesized
netlists (FWD_DEPTH=40) and stand for every release, since the slice's
placements and pins and the specification's outline goals rest on them.
``flow/common/outline.py`` writes them with the utilization that each
netlist gives and stops past 60% in the slice or 70% in the column.

1 Slice Outline
===============

The slice is a rectangle whose core held release 1.0's cells and macros at
54%. The netlist of the present release fills it to 56.3% (62.7% placed),
so the requirements' 54% is missed (section 9). The cell area is taken from
the netlist with every flop at the size of its scan twin (SDFH for DFFHQN)
and the six lockup latches added, since the scan swap comes after the
outline is fixed. The core stops one row short of the south and north die
edges so that the edge rails reach the straps.

The derivation is given in the following table.

=============================================== ===================
Quantity                                        Value
=============================================== ===================
Cells, flops at their scan size                 2,911.1 um2
Macros (fakeram_256x64, fakeram7_256x32)        1,053.4 um2
Core area at 54% (as snapped to the grids)      7,339 um2
Height, from the stack of section 5             58.32 um
Width                                           127.008 um
Utilization of the core                         54.0%
=============================================== ===================

Release 2.0's slice (14,604 cells) fills 2,916.6 um2 of cells in the same
core, 54.1%.

The height is a multiple of 2.16 um and the width of 0.432 um, which are the
common grids of rows, sites and the M4/M5 tracks, so that a slice placed at
the top on the same grid has its pins on the top's tracks.

2 Slice Macros
==============

Each descriptor reads both macros from its W register in the cycle after
acceptance, and the cost macro's read data feeds the forwarding window's
match and the M1 multipliers east of it. Both macros therefore stand in the
west third, flush with the south edge, and are turned MY so that their pin
edge (all pins on M4, on one edge) faces east toward that logic. The policy
macro takes the south-west corner. The cost macro stands 14.248 um east of
it, so that the rows between them are 14.04 um long, enough for taps, once
they lose the row halo on both sides and two sites to the site grid. They
hold the logic that serves the policy pins; a shorter gap would lose its
rows. In
the placed slice the W registers settle in the rows above and between the
macros, beside the descriptor pins, and the F registers east of the cost
macro.

The macro places are given in the following table.

=================== ================ ============= ============== =============
Instance            Macro            Origin (um)   Size (um)      Orientation
=================== ================ ============= ============== =============
u_policy.u_macro    fakeram7_256x32  0, 0.288      8.36 x 42.0    MY
u_cost.u_macro      fakeram_256x64   22.608, 0.288 16.72 x 42.0   MY
=================== ================ ============= ============== =============

The macros lie 18 nm above the core's edge, since the placer sets their pins
on the M4 tracks. Rows stop 0.05 um short of each macro side, because the
macro edges lie off the site grid and a rail that ends closer to a macro's
obstruction breaks the M1 and M2 spacing rules. Every row piece beside a
macro is either 14 um or longer or the full width.

3 Slice Pins
============

Pins are placed by interface on the edge that faces their partner, on M4 and
M6 for the west and east edges and M5 for the south edge, at every second
track. The east edge is shared out by group in proportion to the number of
pins, from south to north in the order of the following table.

=========== ======================================================= =======
Edge        Ports                                                   Pins
=========== ======================================================= =======
West        desc_valid, desc_ready, desc_data (above the macros)    98
East        cfg_*, init_cost, bist_*, busy                          112
East        fb_valid, fb_ready, fb_data                             66
East        rst_n, clk                                              2
East        dec_release, dec_valid, dec_data, add_valid, add_time   199
East        link_up, edca_delay, backlog                            196
South       scan_en, test_mode, scan_in, scan_out (middle 40%)      14
=========== ======================================================= =======

The slow ports that serve the macros (configuration, sweep, BIST) come in
lowest, beside the macros, and the link state highest, beside the
predictor. Every group gets at least 1.2 um of edge. Side pins keep 0.1 um
off the rows of the M6 strap pairs (section 4), since a pin beside the end
of a strap has no way into the core on its own layer. The test pins are
spread over their stretch, not packed, because neighbouring pins at the
least distance leave their M4 access jogs at the die edge too close. Pins
are locked once placed, so that later stages keep them.

Every pin of both levels is placed on its shape in a pin plan, so the top
and the SoC see release 2.0's pins and port order in every release. The
plans of release 2.0 (``flow/mls_slice/pins-2.0.txt`` and
``flow/jacinth_mls/pins-2.0.txt``) are written by ``scripts/pin_plan.py``
from release 2.0's routed DEFs, whose pins follow the rules above. A slice
pin that release 2.0 lacks has its shape in a plan of added pins
(``flow/mls_slice/pins-added.txt``), on a free track among the pins of its
own group, two tracks or more from its neighbours and clear of the M6 strap
rows. The slice's floorplan reads both plans and places its 687 pins, and
it stops on a port without a shape or a shape without a port. The one added
pin, ``dec_data[112]``, takes the M4 track at y = 36.672 um on the east
edge, three tracks above ``dec_valid`` and three below ``dec_data[52]``.

The plans take the place of the pin placer, because the placer leaves a new
netlist's pins in another order and can pack the scan outputs so closely
that M4 spacing faults remain beside them.

4 Slice Power Grid
==================

The cells take VDD and VSS on M1 and M2 rails along the rows. M5 straps
(0.120 um, pitch 4.32 um, from x = 2.0 um) cross every rail and the
macros' M4 supply rails, and M6 straps (0.288 um, pitch 5.4 um) cross the
M5 straps. The M5 and M6 straps run to the die edge and are the
partition's supply pins, which the top's M7 straps reach. The M5 offset
keeps every strap pair at least 0.6 um from the macros' pin edges
(x = 8.36 and 39.33 um), because the vias of a pair that straddles a pin
edge shut the M4 pins there in.

The slice's share of the static drop is 0.6% (3.8 mV at 0.63 V), judged at
sign-off with the slice fed at its M6 pins. At a pitch of 5.4 um the
rails between the two macros read 0.669% (VSS). At 4.32 um a rail carries
the current of at most 2.2 um of row to a strap, and the drop read 0.401%
(2.5 mV).

5 Top Outline
=============

The top stacks the four slices, each above a channel of 10.8 um (the south
strip under slice 0 is the first), beside an east column, with a strip of
6.048 um on the west edge for the descriptor wires. The column width
follows from the top's own cells (flops at their scan size) and the four
reorder-release macros at 55%, and the slice height is then solved so that
the die is 1.5 tall to 1 wide.

The result is given in the following table.

=============================================== ===================
Quantity                                        Value
=============================================== ===================
Top cells, flops at their scan size             5,192.2 um2
Reorder-release macros (4 x fakeram_256x64)     2,809.0 um2
Column width                                    52.704 um
Channel between slices                          10.8 um
Die                                             185.76 x 276.75 um
Aspect (height over width)                      1.49
=============================================== ===================

Release 2.0's top (31,439 cells) holds 5,762.0 um2 of cells with its flops
at scan size. With the four banks it fills 58.9% of the column. Of the
column's 14,557 um2, the banks take 2,809 um2 and the gap of 10.8 um beside
each slice carries routing only, so the cells fill about 62% of the
column's rows.

The channels and the west strip are plain: row pieces in them that are
shorter than 14 um beside a slice carry no taps and are dropped, so the
vertical gap beside each slice and the west strip are routing only, and the
horizontal channels hold the port cells of the descriptor streams and
repeaters.

6 Top Placement and Pins
========================

Slice k stands at x = 6.048 um and y = 10.752 + 69.12 k um (on the M4
track grid), all in R0, so one abstract and one chain order serve every
copy. Reorder-release bank k stands
beside slice k, one channel east of it so that the slice's east pins keep a
plain channel, turned MY with its pins toward the tracker logic of the
column. Placement is left free in the column, and the crossbar settles
along its data flow (section 6.1). The backlog unit stands at mid-height
between the slices that it serves. Rows stop 0.05 um short of every macro
edge (in x and y), since the macros stand 48 nm off a row edge on the M4
track grid and a rail on that edge would come too close to their
obstruction.

The channels carry the wires between the slices and the column on M2, M4
and M6, the only horizontal layers that pass there, since the slices take
M1 to M6. Each channel, the strip under slice 0 included, carries a soft
placement blockage east of its first 24 um, so its west end is left to the
descriptor streams' port cells and repair buffers. A blockage of the last
40 um alone lets the placer spread the crossbar's queues and repair
buffers along the channels, and their wires back to the column overflow
the channels' east ends (13,053 tracks, up to 148% of what detailed routing
can fill). With the channels blocked the placer's density is 0.64, above
the column's 62% of its rows, and global routing ends with no overflow.

The pins are placed as given in the following table.

=========== ===================================================================
Edge        Ports
=========== ===================================================================
West        desc{k}_*, at the height of slice k's own descriptor pins
East        fb{k}_* at the height of slice k; out{l}_*, st{l}_*, clk_core and
            rst_core_n over the middle of the edge
North       ahb_*, clk_fabric, rst_fabric_n, over the column
South       scan_en, test_mode, scan_in, scan_out, tck, tms, tdi, tdo, trst_n,
            over the column
=========== ===================================================================

6.1 Crossbar
------------

Decisions enter the crossbar from each slice's east edge at that slice's
height and leave it at the output pins in the middle of the east edge. The
placement follows that flow without fences, as the following table gives
for the routed top of release 2.0 (median place of each group's flops).

============================= ======= ============ ============= ==========================================
Group                         Flops   x (um)       y (um)        Place
============================= ======= ============ ============= ==========================================
Queue of slice 0              906     139.9        29.4          Beside slice 0 (y 10.8 to 69.1)
Queue of slice 1              906     148.0        108.3         Beside slice 1 (y 79.9 to 138.2)
Queue of slice 2              906     148.1        182.8         Beside slice 2 (y 149.0 to 207.3)
Queue of slice 3              906     168.9        257.3         Beside slice 3 (y 218.1 to 276.4)
Look-ahead of slices 0 to 3   4 x 448 164 to 178   124 to 132    East of the column's middle
Output registers              372     181.5        155.8         At the output pins
============================= ======= ============ ============= ==========================================

Each queue's head moves into its look-ahead once an edge, so only the head
crosses the column's height. The 16 look-ahead entries and the four
links' word multiplexers stand together beside the output registers.

6.2 Spare cells
---------------

Both levels hold groups of spare cells for metal-only changes. A group is
an INVx2, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI21x1, XOR2x1 and AO21x1, a
DFFHQNx1 and the TIELOx1 that ties every input low. The flop takes the
level's clock, so it is clocked and timed in every mode, and its D input is
tied low. Outputs stay open. The groups are created after global placement
by ``flow/common/spares.tcl``, each where it stands farthest from the
groups already placed, among points on a 2 um grid clear of the macros and
the blockages, and legalized with the rest. Gates and tie cells are
dont_touch, and the flops are left free for the clock tree builder. The
spares are not counted in the size figures of the specification. Their
numbers in the routed layouts of release run rel24-01 are given in the
following table (placed cells without fill, decap and tap cells).

=============== ======= ============ ============== =====================
Level           Groups  Spare cells  Placed cells   Share of placed cells
=============== ======= ============ ============== =====================
mls_slice       20      200          19,202         1.0%
jacinth_mls     56      560          58,202         1.0%
=============== ======= ============ ============== =====================

7 Top Power Grid
================

The top's rows get the slice's M1/M2 rails and M5/M6 straps. The M5 straps
(0.12 um, pitch 5.4 um) are offset so that a pair stands just east of the
slices' east edge and of the banks' east edge, because rows beside a macro
that cuts the straps are otherwise fed from one side over up to 5 um of M2
rail. M7 straps (0.544 um, pitch 10.8 um) cover the whole die and cross the
slices' M6 supply pins. M8 and M9 carry power only and take the widest strap
that the layers allow (2.0 um, pitch 8 um for each pair of rails). Vias from
M6 to M7 take a cut pitch of 0.078 um and from M8 to M9 of 0.114 um, as the
kit's spacing rules need. The reorder-release banks get M5 straps of their
own over their M4 rails, at half the core pitch (2.7 um) with a VDD strap
over each bank's centre, because each bank draws about 4 mA. The slices'
macro grid joins their M6 pins to the M7 straps that pass over them. M8 and
M9 take the extraction rules' resistance (8.4 and 8.9 mohm/um) for the
flow's own drop analysis, which stops on layers without one.

VDD and VSS bumps alternate on a 50 um checkerboard, VDD first. The array
is centred on the die, so its first bump stands at (17.88, 13.375) um and 24
bumps (4 columns by 6 rows) fit the die with a 16 um pad. Each bump feeds
the M9 straps of its net under the pad at points every 2 um along each
strap, which ``flow/jacinth_mls/bumps.py`` finds in the routed DEF for the
sign-off configuration. The top's share of the static drop is 1.8%. The
drop figures before and after the present grid are given in the record of
run ir-top.

8 Scan Plan
===========

Every flop with a scan twin of the same polarity is swapped after the
floorplan (DFFHQN to SDFH, DFFLQN to SDFL); the twin keeps QN = !D in
function mode. The synchronizer stages and the TAP's flops (reset by
``trst_n``) stay plain. Chains are stitched after global placement by
location: SI takes the previous flop's QN, so data inverts at each stage,
and each chain's parity is reported with its length. Within a chain the
flops behind one clock gate are kept together, at the place of the first
of them, since a link into a gated flop from another branch meets the
gate's insertion delay and needs hold buffers. At the top this keeps the
hold buffers added after the tree near 2,750, against 7,427 without it.

The chains of both levels are given in the following table.

=============== ======== ============================================ ===========
Level           Chains   Order and ends                               Flops
=============== ======== ============================================ ===========
mls_slice       6        One vertical strip each, north on its west   873 or 874
                         half and south on its east half; scan_in[i]
                         to a DLLx1 or DLLx2 lockup, and an HB1xp67
                         at the scan_out[i] pin
jacinth_mls     8        scan_in[i], slice chains 3i mod 6 to +2 of   1,162 own,
                         slice i / 2, then a horizontal band of the   3,781 or
                         top's flops in band order, to scan_out[i];   3,782 in all
                         chain 7 holds the clk_fabric flops first,
                         then a DLLx1 lockup and its clk_core flops
=============== ======== ============================================ ===========

Every chain ends on clk_core, which times the scan outputs; a chain that
ended on a clk_fabric flop would carry that clock's data to a port timed
by clk_core. The top's flops follow the partitions, so that each
partition's output lockup feeds a flop in its own band rather than a port
on the far side of
the die. Every chain is within 110% of its level's mean. ``scan_en`` drives
every scan flop, clock gate and partition through a tree built after
stitching: leaves of about 48 pins at the centres of a square grid of
tiles, four trunks and a root at the port.

9 Checks
========

``scripts/check_layout.py`` holds a placed DEF and the flow's settings to
this plan: the slice outline's utilization from the netlist (53 to 60%,
the bound at which ``flow/common/outline.py`` stops) and the placed
utilization (at most 64%, the bound derived in Jacinth-MLS Own Checks,
section 8), the aspect of the top (1.4 to 1.6), every macro's
orientation, fixed status and place (west third and south edge in the
slice), no cell over a macro, every cell within 30 um of a tap in its row,
each pin on its edge, the routing layer setting and the layers of pins and
wires, the channels between slices (at most 12 um), and the chains traced
through the netlist from each scan_in to its scan_out port: their number,
their balance and that every scan flop is on one.

The utilization bounds do not hold the slice to the requirements' 54%. The
present slice stands at 56.3% from the netlist and 62.7% placed, inside the
check's bounds and above 54%. The miss is listed with the release's
figures.

On a routed DEF (``make check-layout-final``) the utilization leaves out
filler and decap cells, and the chains are traced through repair buffers,
delay cells and inverter pairs, taking only an element reached through an
even number of inverters, since hold repair puts delay cells and
inverters on the scan links. Both routed levels pass every rule.

The script was seen to fail on a copy of the placed slice whose cost macro
was turned to R0 in the DEF and whose settings named M7 as the top routing
layer. It printed the two faults below and ended with status 1.

::

  FAIL  macro orientation: u_cost.u_macro is N, wanted MY
  FAIL  routing layers: MAX_ROUTING_LAYER M7, wanted M6
  mls_slice: 21 passed, 2 failed

10 Clock Trees
==============

The clock trees of both levels, and the way SRAM and slice clock pins are
hung on them, are given in the clock tree document (Jacinth-MLS Clock
Trees). Both levels repair timing after the tree at SS and FF together,
with 5 ps of setup in hand. Hold is repaired with 10 ps in hand in the
slice, which reads 4 to 6 ps worse in flat timing than alone, and 2 ps at
the top. Layout frees the HB delay cells for hold repair, since nearly
every scan link (QN to SI, with no logic between) misses hold at FF by a
few picoseconds.

10.1 SRAM clock gates
---------------------

Each SRAM macro's clock gate and its BUFx8 (12 of each in the block,
Jacinth-MLS Specification, section 6.1) are set at the macro's clock pin
after the tree is built and legalized on the nearest free sites. Their
enables come from the logic beside the macro's enable pin, so no channel
and no macro edge carries their wires, and the outline, the macros' places,
the pins, the power grid and the spare cells are those of sections 1 to 7.

11 Routing
==========

The slice routes on M2 to M6 and the top on M2 to M7, with clocks from M4
up. The slice keeps the platform's global-route reserve of 25% on every
layer. At the top M2 to M5 keep 25% and M6 and M7 10%, set before global
routing only, because every wire over the slices and the backlog's
broadcast to all four of them runs on M7. ASAP7's technology LEF has no
antenna rules, so the repair after global and detailed routing finds
nothing. Every row is filled with the platform's filler and decap cells
after routing.

The routed results are given in the following table.

=============== ============ ============ ============= ===============
Level           Wire (um)    Global-route  Router        From placement
                             overflow      markers       to GDS
=============== ============ ============ ============= ===============
mls_slice       137,677      0             0             36 s
jacinth_mls     494,329      37            0             2 min 24 s
=============== ============ ============ ============= ===============

12 Views and GDS
================

The GDS of each level keeps every pin shape on the drawing layer of its
metal as well as on the pin purpose (``flow/common/gds_pins.py``), since the
flow writes pins on the pin purpose alone and a wire of the next level that
ends on a pin would otherwise meet no metal. The slice's views for the top
come from the routed slice and its extracted parasitics: its LEF, with
every used layer blocked over the die, and a timing view for each corner
(SS, TT, FF), each written in a session of its own from constraints
without driving cells, so that no view carries another corner's delays or
the clock port's driver. ``make views`` gathers the GDS, netlist, SPEF,
DEF and written constraints of both levels, and the slice's LEF and
Liberty, under ``build/handoff/``.
