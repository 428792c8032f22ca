.. ===========================================================================
.. release.rst - release 1.0 of the Jacinth-MLS block
.. ===========================================================================

==========================
Jacinth-MLS Release 1.0
==========================

1 Delivered
===========

Release 1.0 is the commit tagged ``v1.0``. ``make all`` builds every view
from that checkout and gathers it under ``build/handoff/LEVEL/``, as given
in the following table.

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

2 Sign-off
==========

Release 1.0 is commit ``b192f75``, tagged ``v1.0``. Its release run
``rel-03`` was one ``make signoff`` from a clean clone of that commit: it
rebuilt both levels to GDS, ran the sign-off command at both levels and
the project's own checks, and ended with SIGNOFF PASS at both levels and
all 11 own checks passed, in 1 h 0 min 17 s. Every figure equals the
recorded whole runs ``signoff-slice-05`` and ``signoff-top-09`` and the
earlier release run ``rel-02`` on ``e1cfcdf``; the commits between them
changed only documents and records. The record ``runs/release-1.0.rst``
follows the tag, since it names the tagged commit. The verdict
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

3 Open items
============

The items that stay open are given in the following table.

====================================================== ================================================
Item                                                   Figure
====================================================== ================================================
Link use in the sustained duplicate-heavy run          650 words per link per 1,000 cycles, because
                                                       the four slices pick the same best link
Throughput margin of the acceptance run                997 against 995 permille
BIST signature blind to address-decoder faults         fail bits catch them, signature 0x68B1 unchanged
Top mutants in control logic that no test answers      3 of 20 (99, 100, 107), reasons written
SRAM timing views typical only                         SRAM path figures are estimates
Cells against the earlier size estimate                83,599 logic cells in all levels against 104,000
====================================================== ================================================
