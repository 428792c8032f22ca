.. ===========================================================================
.. views-top.rst - the top's abstract and timing views
.. ===========================================================================

=====================================
views-top: Top Abstract and Timing
=====================================

1 Views
=======

The top's views were written from the routed top (``6_final.odb`` of the
layout, with ``final.spef``), each in a session of its own with one corner
loaded and the slice's view of that corner standing in for the four slices.
The constraints are ``constraints/jacinth_mls/views.sdc``, which has the
modes' clocks, uncertainties, derates and port budgets but no driving cell
or load. The views written are listed in the following table.

===================================== =====================================================
File                                  Content
===================================== =====================================================
``jacinth_mls.lef``                   outline, 1,401 signal pins, VDD and VSS, obstructions
``jacinth_mls_{ss,tt,ff}.lib``        functional view, ``scan_en`` and ``test_mode`` at 0
``jacinth_mls_scan_{ss,tt,ff}.lib``   scan view, ``test_mode`` at 1 and ``scan_en`` free
===================================== =====================================================

A single functional set would leave the SoC without the scan ports' shift
timing, since case analysis at 0 removes the ``scan_en`` arcs and keeps the
reset synchronizers in the path. The scan view holds ``test_mode`` at 1 for
the whole test and leaves ``scan_en`` free, so one view serves shift and
capture. It has 2,300 arcs against the functional view's 2,294: the
``scan_en`` checks against ``clk_core`` and ``clk_fabric``, and the
combinational arcs from the bypassed resets to ``ahb_hreadyout``. Its
clocks are the shift clocks (10 ns), which no arc depends on.

The six views took 39 s together on four threads. Each functional session
logged one warning, because case analysis reaches the slice views'
``scan_en`` pins, and the scan sessions logged none::

    [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here:
    u_slice0/scan_en, u_slice1/scan_en, u_slice2/scan_en, u_slice3/scan_en.

2 Abstract
==========

The layout tool's abstract had the supplies only where a strap meets the
die's edge (M8 ends 40 nm deep, and the ends of the M1, M2 and M6 rails),
and obstructed M8 and M9 over the whole die, so that no bump or SoC grid
could reach them. ``flow/common/lef_supply.py`` adds every M8 and M9 strap
of the routed DEF to the pin of its net and takes M8 and M9 out of the
obstructions. It stops if a signal wire lies on either layer. The result is
compared with the tool's abstract in the following table.

====================== ================================= ================================
Item                   Layout tool                       After the supply step
====================== ================================= ================================
VDD shapes             M1 1,024, M2 1,024, M6 96, M8 68  as before, and M8 34, M9 23 straps
VSS shapes             M1 1,024, M2 1,024, M6 99, M8 70  as before, and M8 35, M9 23 straps
Obstructed metals      M1 to M9 over the die             M1 to M7 over the die
====================== ================================= ================================

The M9 straps are 1.6 um wide at an 8 um pitch and run nearly the die's
height (VDD from 5.47 to 271.07 um, VSS from 1.47 to 275.07 um), so every
landing site of the 50 um bump checkerboard lies on straps of its own net.
The tool's abstract fails the agreement check of section 3 on exactly these
points::

    FAIL  34 of 34 VDD straps on M8 are no pin shape, first (0.0, 269.47, 185.76, 271.07)
    FAIL  23 of 23 VDD straps on M9 are no pin shape, first (181.2, 5.47, 182.8, 271.07)
    FAIL  M9 is obstructed over its supply pins
    VIEWS AGREEMENT FAIL: 6 faults

The signal pins sit on the edges and layers of the routed DEF: 894 on the
east edge, 392 west, 92 north and 23 south, on M4 (749), M5 (115) and M6
(537).

3 Checks
========

``make check-views`` reads the six views and the abstract, and times the
functional and scan views through a one-instance netlist against the flat
top (both levels' netlists, each slice's parasitics read under its
instance) at SS and FF. Both sides read ``views.sdc`` with the sign-off's
port driver and load (``drivers.sdc``) and count the budgets from the clock
pin, so that the two slacks differ by the view's error alone. Input hold
and output setup slacks are therefore short by the tree's latency (about
300 ps at SS), which the sign-off's counting from the mean register arrival
gives back. The check printed the following in the release run rel-02.

::

    views: 6, cell jacinth_mls, area 27992.772, 1401 signal pins, supplies VDD VSS
    LEF: 185.76 x 276.75 um, 1401 signal pins, obstructions on M1 M2 M3 M4 M5 M6 M7 LVTN LVTP SLVTN SLVTP
    VIEWS AGREEMENT PASS
    6 views read by sta
    VIEWS LOAD PASS
    120 paths, largest difference 2.7 ps, tolerance 5 ps
    VIEWS PASS: 6 views agree, load without warning and follow the flat top within 5 ps

The views agree in cell, area, pins, directions and supply pins, and every
view loads in ``sta`` without a warning.

The tolerance is 5 ps. A view holds each arc as a table over input slew
and output load, and linear interpolation between its points, with values
rounded to 0.01 ps, leaves a few picoseconds. The limit is kept under the
8 ps hold uncertainty of every clock, so that a view within it cannot use
up the hold margin that the sign-off keeps.

The derates needed care. The layout tool derates the setup and hold arcs
that it writes but not the clock-to-output delays, and the timer derates a
macro's delays but not its checks. With the same derates in both sessions
each counts once. A first version of the check took the derates out of
the session through the view, since the view's checks carry them already.
Every output row then came out optimistic by 13 to 44 ps (``scan out
setup`` at SS: 71.9 ps through the view against 28.0 ps flat), while the
input rows stayed within 1 ps.

The figures of this section are from the own checks of the release run
rel-02, on the top whose clock ports each drive one buffer at the pin. On
the layout of signoff-top-06 the largest difference was 3.3 ps, at ``tdo``;
on that of signoff-top-08 it was 6.4 ps, at clk_core's ports at SS, where
the tree's root stood 108 um from the pin (release run rel-01; the cause
and the fix are in its record). The worst path of each group in the
functional view is given in the following table (slack in ps, difference
as view less flat).

======== ==== ===== ======== ======== ===== ======== ======== =====
Group    Dir  Check SS flat  SS view  Diff  FF flat  FF view  Diff
======== ==== ===== ======== ======== ===== ======== ======== =====
desc     in   setup    681.7    682.2  +0.5    701.1    698.5  -2.6
desc     in   hold    -221.5   -222.1  -0.6   -158.9   -158.6  +0.3
desc     out  setup   -162.7   -163.5  -0.8    103.1    102.7  -0.4
desc     out  hold     518.2    518.6  +0.4    312.1    311.8  -0.2
out      in   setup    386.1    387.1  +1.0    480.4    480.5  +0.0
out      in   hold    -227.0   -228.1  -1.1   -148.0   -148.5  -0.5
out      out  setup    -73.5    -74.9  -1.4    187.2    186.4  -0.9
out      out  hold     392.1    392.7  +0.6    229.0    229.5  +0.5
fb       in   setup    387.8    388.9  +1.1    513.8    514.3  +0.5
fb       in   hold    -217.2   -217.2  +0.0   -158.3   -158.5  -0.2
fb       out  setup   -208.2   -208.9  -0.8     97.3     96.8  -0.4
fb       out  hold     412.3    413.1  +0.8    245.9    246.2  +0.4
st       in   setup    413.2    414.3  +1.1    523.2    523.7  +0.5
st       in   hold    -218.5   -219.5  -0.9   -150.3   -150.8  -0.5
st       out  setup   -174.3   -175.1  -0.8    117.8    117.4  -0.4
st       out  hold     542.8    542.9  +0.1    317.0    316.9  -0.1
ahb\_    in   setup   1141.7   1141.8  +0.1   1122.6   1122.7  +0.1
ahb\_    in   hold    -339.9   -340.1  -0.2   -208.3   -208.4  -0.1
ahb\_    out  setup    439.6    439.1  -0.5    706.3    706.0  -0.4
ahb\_    out  hold     469.4    469.2  -0.2    265.5    265.6  +0.1
scan     in   setup    750.9    749.4  -1.5    879.4    877.3  -2.1
scan     in   hold    -175.1   -173.9  +1.2   -135.4   -133.8  +1.5
scan     out  setup     31.7     30.3  -1.5    434.9    434.0  -0.9
scan     out  hold     482.8    482.9  +0.1    283.5    283.4  -0.1
reset    in   setup   1213.1   1212.4  -0.7   1177.6   1176.8  -0.8
reset    in   hold    -423.1   -423.3  -0.2   -251.7   -251.8  -0.1
tap      in   setup  18640.6  18640.3  -0.2  18723.5  18723.3  -0.2
tap      in   hold    -102.2   -102.3  -0.1    -72.6    -72.7  -0.1
tap      out  setup  18423.7  18423.1  -0.6  18591.8  18591.5  -0.3
tap      out  hold     315.5    315.4  -0.1    173.6    173.4  -0.1
======== ==== ===== ======== ======== ===== ======== ======== =====

The groups are ``desc*``, ``out*``, ``fb*``, ``st*``, ``ahb_*``,
``scan_*``, the resets ``rst_core_n`` and ``rst_fabric_n``, and the TAP's
``tms``, ``tdi``, ``tdo`` and ``trst_n``. The largest difference in the
functional view is 2.6 ps, desc input setup at FF; over both views it is
2.7 ps, the same row in the scan view. In the scan view the
groups that differ from the functional view are given in the following
table. Their worst input paths end on ``scan_en`` and on the bypassed
resets.

======== ==== ===== ======== ======== ===== ======== ======== =====
Group    Dir  Check SS flat  SS view  Diff  FF flat  FF view  Diff
======== ==== ===== ======== ======== ===== ======== ======== =====
scan     in   setup   5442.2   5442.3  +0.1   5547.2   5546.6  -0.5
scan     in   hold    -227.1   -227.3  -0.3   -149.4   -149.5  -0.1
scan     out  setup   4764.7   4763.3  -1.5   5167.9   5167.0  -0.9
scan     out  hold     482.8    482.9  +0.1    283.5    283.4  -0.1
reset    in   setup   4457.1   4457.0  -0.1   4524.2   4524.1  -0.1
reset    in   hold    -423.1   -423.3  -0.2   -251.7   -251.8  -0.1
ahb\_    out  setup   4457.1   4457.0  -0.1   4524.2   4524.1  -0.1
ahb\_    out  hold     109.6    109.6  -0.0     54.8     54.8  +0.0
======== ==== ===== ======== ======== ===== ======== ======== =====

4 Planted faults
================

``make check-views-fault`` copies the views, lengthens every arc of
``desc2_ready`` in the slow functional view by 10%, removes ``tdo`` from
the fast one and misspells one timing type in the typical one, and must see
all three::

    fault views: seen (FAIL  func SS desc out setup: view -309.5 ps, flat -232.3 ps, off by -77.3 ps (desc2_ready))
    fault views: seen (FAIL  jacinth_mls_ff.lib: pin tdo missing)
    fault views: seen (FAIL  build/dft/faults/views/jacinth_mls_tt.lib: Warning 1244: ... unknown timing_type rising_edges.)

The comparison also failed ``func FF tap out`` setup and hold, timed in the
flat session only. ``make check-faults`` runs this target last; the whole
of ``check-faults`` was not run for this record.

5 Unchecked
===========

The typical views are read and checked for agreement but not timed against
the flat top. The tool writes the recovery and removal of ``trst_n`` at
the TAP's flops as setup and hold arcs, which time alike. The functional view keeps the scan inputs'
arcs into the chains' first flops, because case analysis on ``scan_en``
does not remove them, so the SoC must declare the scan ports false in its
functional mode. The views carry the 5% derates in their checks, so an SoC
that also derates cell checks counts them twice. Make takes the views as
out of date whenever the routed DEF is, and the RTL's timestamps are newer
than the netlists, so the views here were made with ``-o`` on the routed
DEF and the slice's views rather than by ``make all``.
