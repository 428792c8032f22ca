.. ===========================================================================
.. scan-handoff.rst - scan flush and chain table on the routed netlists
.. ===========================================================================

==========================================
scan-handoff: Chains of the Routed Levels
==========================================

1 Setup
=======

The chains were first traced and flushed on the routed netlists of the
layouts of signoff-slice-04 and signoff-top-06. The figures below are from
the release run rel-02, whose own checks ran the same flush and trace, and
from the chain script with ``--table`` on its netlists,
``build/mls_slice/final.v`` (signoff-slice-05) and
``build/jacinth_mls/final.v`` (signoff-top-09). Both are the same files as
the netlists of the hand-off (sha256 ``0df3382d2c62`` and ``086ff07be35a``).
The flush is the recipe that ``make checks`` runs, with its output kept
apart from the project's own check folder::

  make check-scan   CHECK_STAGE=final CHECK_DIR=build/docs/dft
  make check-chains CHECK_STAGE=final CHECK_DIR=build/docs/dft
  python3 scripts/check_chains.py --slice-netlist build/mls_slice/final.v \
    --top-netlist build/jacinth_mls/final.v --table

The chain script gained the option ``--table`` for this run. It follows
every chain a second time, back from its ``scan_out`` port, and prints the
position, name, cell and clock of the first and last flop, of each change
of clock, of each lockup latch and of each partition chain. A chain whose
backward trace differs from the forward one fails the check. Without the
option the script's checks and output are unchanged, which was confirmed
by comparing its output on the routed netlists before and after the
change.

2 Results
=========

Both levels pass. The flush printed the following lines for the whole
block::

  scan flush bench: 8 chains, longest 3691, 11241 cycles in build/docs/dft/scan/block
    chain 0  length  3690  walking one after  3690  inverting  no  unknown     0  wrong     0
    chain 6  length  3690  walking one after  3690  inverting  no  unknown     0  wrong     0
    chain 7  length  3691  walking one after  3691  inverting yes  unknown     0  wrong     0
  SCAN FLUSH PASS: block, 8 chains of up to 3691 flops, 0011 and a walking one

The slice alone gave ``SCAN FLUSH PASS: mls_slice, 6 chains of up to 831
flops`` in 2,655 cycles, with chains 2 and 5 inverting. Every chain of
both benches showed no unknown and no wrong bit from its traced length on.

The chain table ends as follows for top chain 7, the only chain that holds
clk_fabric flops::

    chain 7  scan_in[7] to scan_out[7]  flops 3691  inverters 0  lockups 1 own
            1-830  u_slice3 chain 3                      mls_slice  clk_core
         831-1660  u_slice3 chain 4                      mls_slice  clk_core
        1661-2491  u_slice3 chain 5                      mls_slice  clk_core
             2492  u_ahb.req_wdata[15]$_DFFE_PP_         SDFHx1     clk_fabric
             2594  u_ahb.req_wdata[28]$_DFFE_PP_         SDFHx1     clk_fabric
       after 2594  scan_lockup_7_0                       DLLx3      clk_fabric
             2595  u_cfg.slice_cfg_wdata[6]$_DFFE_PP_    SDFHx1     clk_core
             3691  u_link_state.slice_edca[360]$_DFF_P_  SDFHx1     clk_core
  CHAINS PASS: 6 slice and 8 top chains, each within 110% of its level's mean

The backward trace agreed with the forward one on all 14 chains. On the
slice netlist with its chain 2 cut at flop 400 (``scripts/netlist_fault.py
chain``) the option left out the broken chains and the check failed with
its usual line, ``FAIL  mls_slice chain 2: after 400 flops the chain
reaches nothing``.

3 Figures Against the Earlier Scan Document
===========================================

The scan protocol document was rewritten from this run. The figures that
its earlier revision gave and those of the routed netlists are given in the
following table.

============================== ======================== ==========================================
Figure                         Earlier document         Routed netlists
============================== ======================== ==========================================
Top's own scan flops           9,584                    9,593
Top chain length               3,689 each               3,690 (chains 0 to 6), 3,691 (chain 7)
Own flops of a top chain       1,198                    1,199 (chains 0 to 6), 1,200 (chain 7)
Inverting top chains           all eight                chain 7 only
Scan flops of the block        29,512                   29,521
Lockup latches of the block    26                       25
Top lockups                    two, on clk_core         ``scan_lockup_7_0`` on clk_fabric, DLLx2
                                                        (DLLx3 in release run rel-02)
Order in chain 7's band        clk_core, then fabric    clk_fabric (103 flops), then clk_core
============================== ======================== ==========================================

The slice's figures (4,982 flops, chains of 830 and 831, DLLx1 lockups on
chains 0 to 3 and DLLx2 on chains 4 and 5) were unchanged.

4 Not Checked
=============

The flush proves shift alone. No capture was simulated and no ATPG was
run, so the capture sequence of the scan protocol rests on the capture
constraints and their sign-off, not on a pattern. The flush runs without
delays, so shift timing rests on the sign-off of the shift mode. The pin
positions were read from the routed DEF and are no longer listed in the
scan document.
