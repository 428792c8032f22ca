.. mls_slice 12,682 cells, jacinth_mls 25,880 own cells, FWD_DEPTH=32
.. ===========================================================================
.. synth-01.rst - first synthesis of both levels
.. ===========================================================================

=====================
synth-01: First Count
=====================

1 Setup
=======

Both levels were synthesized at SS with LVT first and SLVT allowed, flops
held to LVT, every register kept with the polarity of the RTL, and only the
clocks constrained (port budgets were not yet written, so port logic was
built for area). The slice was built alone, and the top with ``mls_slice`` as
a black box. The RTL was the state of the working tree with a source hash of
``800f74afa186`` (all of ``rtl/*.sv``), which was still being written.

2 Counts
========

The counts against the plan are given in the following table. Areas hold
the macros (fakeram_256x64 688.0 um2, fakeram7_256x32 344.0 um2).

=============== ========= ========= =========== ============ ===============
Level           Planned   Cells     Registers   Area (um2)   Clock gates
=============== ========= ========= =========== ============ ===============
mls_slice       22,000    12,682    4,295       3,247.1      163
jacinth_mls     16,000    25,880    9,713       7,273.7      84
=============== ========= ========= =========== ============ ===============

3 Window depth
==============

The slice was also built with other window depths from a scratch copy of
the package. Each entry costs about 180 cells, so no depth in the allowed
range reaches the planned 22,000.

=========== ========= =========== ============
FWD_DEPTH   Cells     Registers   Area (um2)
=========== ========= =========== ============
16          9,738     3,063       2,660.3
24          11,038    3,679       2,938.4
32          12,682    4,295       3,247.1
40          14,165    4,911       3,539.0
=========== ========= =========== ============

4 Top registers
===============

Registers of the top by unit are given in the following table. The
crossbar holds the four 12-entry output FIFOs of 112-bit decisions (5,376
bits), which the plan did not count.

=================== ===========
Unit                Registers
=================== ===========
u_xbar              6,266
u_tracker           1,008
u_backlog           796
u_link_state        776
u_cfg               205
others              662
=================== ===========

5 Open
======

The counts are to be taken again once the RTL is complete and the port
budgets are in the constraints.
