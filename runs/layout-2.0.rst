.. ===========================================================================
.. layout-2.0.rst - run record of the release 2.0 layouts
.. ===========================================================================

==============================
Release 2.0 Layouts
==============================

1 Cause
=======

Release 2.0's crossbar grew the top's own logic from 25,612 to 31,439
synthesized cells, and its 5,762 um2 of cells with the four banks fill 58.9%
of the column that release 1.0 sized at 55% (Jacinth-MLS Floorplan and Scan
Plan, section 5). The outline is kept. With release 1.0's settings
(placement density 0.50, a soft blockage over the last 40 um of each
channel between slices) the placer spread the crossbar's queues and their
repair buffers along the channels, and global routing overflowed the
channels' east ends, which carry every wire back to the column on M2, M4
and M6 alone.

Hold repair after the tree added 7,427 buffers, 2,818 of them on the scan
inputs of the queues' entries and 942 on the look-ahead's. A scan link
into a flop behind one clock gate from a flop on another branch meets the
gate's insertion delay, and the chains were ordered by place alone.

2 Runs
======

Every layout ran from placement to GDS on four threads, the top in 3.5 to
4.6 minutes. The runs are given in the following table (global-route
overflow in tracks, hold buffers added after the tree).

============ ============================================ ======== ======== ===========================================
Run          Settings                                     Overflow Hold     Outcome
============ ============================================ ======== ======== ===========================================
layout2-01   1.0 settings                                 ..       ..       placed only, -34 ps; queues along the
                                                                            channels (slice 0's at x 15, y 8 um)
layout2-02   an inclusive region per queue, east of its   ..       ..       placed only: the queues' cells stood
             bank                                                           outside their regions, -347 ps; dropped
layout2-03   channels soft-blocked east of 24 um,         803      7,427    stopped at global route (4% of the die
             density 0.62                                                   above 100%)
layout2-04   1.0's channel mouths, density 0.62           11,845   7,427    stopped at global route
layout2-05   1.0 settings                                 25,202   7,427    stopped at global route (7.4% above
                                                                            100%, up to 139% at (130, 10) um)
layout2-06   as 05, chains keep each clock gate's flops   13,053   3,646    stopped at global route (the lower
             together                                                       channels' east ends, up to 148%)
layout2-07   as 06, channels soft-blocked east of 24 um,  6        1,277    routed; spare flops' clocks tied low,
             density 0.64                                                   which left 20 or 56 flops unclocked
layout2-08   as 07, spare flops on the level's clock      0        2,064    routed, 0 violations; sign-off timing
                                                                            +53.5 ps setup, +9.4 ps hold
============ ============================================ ======== ======== ===========================================

The slice took the same chain order and its spares in the same runs. Its
sign-off timing on layout2-08 was +58.3 ps setup and +8.0 ps hold, against
+47.5 ps and +7.9 ps with the chains in place order.

3 Placement of the crossbar
===========================

In layout2-08 each slice's queue stands in the column at its slice's
height (median y 29, 108, 183 and 257 um), the four look-aheads together
east of the column's middle (y 124 to 132 um) and the output registers at
the output pins (x 181.5 um). The placement is left free, so this follows
from the data flow alone once the channels are blocked.

4 Not checked
=============

The layouts of runs 01 to 07 were not taken through the sign-off command.
The picture of the routed top is made by the release run (``make
pictures``).
