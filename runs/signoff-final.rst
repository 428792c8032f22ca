.. ===========================================================================
.. signoff-final.rst - whole sign-off runs on the frozen RTL
.. ===========================================================================

=========================================
signoff-slice-03 to signoff-top-06: Final
=========================================

1 Layouts
=========

Both levels were rebuilt with ``make all`` from the RTL frozen at commit
``4c9bef6``. Two flow faults stopped the first attempt and were mended
before it: the scan enable's flattening in the stitch did not walk through
the HB delay cells that layout frees for hold repair, and the hand-off
copied a constraints file that the flow does not write. The slice took
about 1 minute from placement to GDS and the top under 2 minutes.

2 Slice
=======

The whole run ``signoff-slice-03`` gave SIGNOFF PASS with 27 checks passed
in 14 minutes at ``-j 10``, and its figures were recorded in
``runs/signoff.csv``. The same figures came again in ``signoff-slice-04``
(section 4), whose excerpt is ``runs/signoff-slice-04.txt``.

::

    figures: bench_throughput_permille=997 bench_latency_cycles=11 bench_backlog_cycles=5 synth_cells=14517 ...
             power_mw=15.308 period_ns=1.111 setup_slack_ns=0.056434 hold_slack_ns=0.007567
    SIGNOFF PASS mls_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Top
=====

The whole run ``signoff-top-03`` failed on two checks (excerpt
``runs/signoff-top-03.txt``).

::

    fail hold/shift/FF: -0.014388 ns (at least 0), u_ahb.req_addr[15]$_DFFE_PP_/QN to u_bridge.cfg_addr[15]$_DFFE_PP_/D
    fail drop/VDD: 2.2016 % (at most 1.8), 13.9 mV at u_tracker.g_bank[3].u_bank.u_sram.u_macro (152.216, 239.328)

The hold miss is a functional crossing of the configuration bridge, timed
as synchronous in shift because both roots then run from one test clock. It
ends on a data pin, which a shifting scan flop does not select, so the
shift constraints now leave hold unchecked on the bridge's data pins from
the other clock while the scan paths between the domains, which end on scan
inputs and lockup latches, keep theirs.

The drop sat at the north-east reorder bank, in a band 52 um deep that the
bump array, started 25 um from the south-west corner, left without a row.
The array is now centred on the die, six rows by four columns at the same
50 um pitch, which also puts a row over the north banks.

The partial run ``signoff-top-04`` (slack, ir, sdc, constrained,
exceptions) then passed; the drop analysis logged 1.31% on both rails. The
figures before and after are given in the following table.

=========================== ================= =================
Figure                      signoff-top-03    signoff-top-04
=========================== ================= =================
Hold slack, shift, FF       -14.4 ps          passes
Static drop, VDD            2.20%             passes (1.31% logged)
Static drop, VSS            1.81%             passes (1.31% logged)
=========================== ================= =================

4 Whole top runs
================

The whole run ``signoff-top-05`` on the same layout passed 28 checks and
failed only ``levels``: making the layout pictures had rebuilt both levels
from their flow scripts (to identical figures) after ``signoff-slice-03``
had judged the slice, so no run of the slice had judged its new GDS, and
the slice's power was left out of the top's drop analysis (1.31%). The
slice was judged again (``signoff-slice-04``, SIGNOFF PASS, figures equal to
``signoff-slice-03``), and the whole run ``signoff-top-06`` then gave
SIGNOFF PASS with 29 checks (excerpt ``runs/signoff-top-06.txt``).

::

    PASS  ir           2 of 2 items passed, 622 s
          drop/VDD: 1.7252 % (at most 1.8), 10.9 mV at u_tracker.g_bank[1].u_bank.u_sram.u_macro
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS jacinth_mls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the slice's power in, the drop rose from 1.31% to 1.73% on VDD,
which leaves 0.07 points to the limit. The project's own sum over both
levels at 1.25 times the workload is 2.66% on VDD and 2.53% on VSS against
3% (``make check-ir``).
