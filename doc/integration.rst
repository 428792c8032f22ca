.. ===========================================================================
.. integration.rst - notes for chip integration
.. ===========================================================================

==============================
Jacinth-MLS Integration Notes
==============================

1 Hand-off
==========

Jacinth-MLS is delivered as a hardened top level ``jacinth_mls`` that holds
four placements of the hardened partition ``mls_slice``. ``make all``
gathers the views of each level under ``build/handoff/LEVEL/``, as given in
the following table.

=================== ============================================ ==========================================
View                mls_slice                                    jacinth_mls
=================== ============================================ ==========================================
Netlist             ``mls_slice.v``                              ``jacinth_mls.v``
Layout              ``mls_slice.gds``, ``mls_slice.def``         ``jacinth_mls.gds``, ``jacinth_mls.def``
Parasitics          ``mls_slice.spef``                           ``jacinth_mls.spef``
Abstract            ``mls_slice.lef``                            not written
Timing              ``mls_slice_{ss,tt,ff}.lib``                 not written
Constraints         ``constraints/MODE.sdc`` and their includes  ``constraints/MODE.sdc`` and their includes
=================== ============================================ ==========================================

The top's own abstract and timing views are not written yet, so the SoC
must time the block flat from its netlists and parasitics for now.

The constraints exist for each mode (``func``, ``shift``, ``capture``,
``bist``). They count port budgets from the mean clock arrival at the
block's registers, so the SoC's own budgets must be derived the same way.

2 Clocks and resets
===================

The three clocks ``clk_core`` (900 MHz), ``clk_fabric`` (450 MHz) and
``tck`` (25 MHz) are asynchronous to one another and need no phase
relation. In scan shift the SoC must drive ``clk_core`` and ``clk_fabric``
from one 100 MHz test clock, because the chains cross between them through
lockup latches timed as synchronous.

Each reset must be held for its minimum length while its clock runs:
8 ``clk_core`` cycles for ``rst_core_n``, 8 ``clk_fabric`` cycles for
``rst_fabric_n`` and one TCK period for ``trst_n``. After a core reset the
block sweeps its 12 macros for 256 cycles and keeps every ready output low
until the sweep is done. A fabric reset alone leaves steering and
configuration untouched.

3 Obligations of the neighbours
===============================

The block relies on the following rules of its neighbours, which the
Jacinth-MLS Interface document states in full.

* The queue manager never has two MPDUs of one flow with the same sequence
  number outstanding at once.
* Each link raises ``out{l}_stop`` while it can take fewer than three more
  copies, takes every cancel whatever its queue holds, and never makes
  ``out{l}_ready`` wait for a feedback ready. A link that breaks this can
  stall the block for good: a recorded model-checker trace shows how.
* Each link reports every transmitted copy once on the feedback stream of
  the flow's slice, and reports as drained the airtime of every copy that it
  removes from its queue, sent or cancelled. A link that drops this report
  leaves its airtime in the backlog.
* The AHB-Lite master must accept wait states and ERROR responses. Accesses
  during a core reset, the sweep or BIST end with ERROR.

4 Test
======

Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` and ``test_mode`` high; the scan protocol is given in the
Jacinth-MLS Scan Protocol document. Memory BIST is started and read through
the TAP (instructions BIST_CTRL 0x10 and BIST_STATUS 0x11), as the
Jacinth-MLS Test Access and Reset document describes, with the fault-free signature
given there.

5 Power
=======

The block's power grid ends on M9 and is fed from VDD and VSS bumps that
alternate in a checkerboard on a 50 um grid over the die. The static IR
drop is shared out as 0.6% in the partition and 1.8% at the top, against
3% at 1.25 times the sustained duplicate-heavy workload.
