.. ===========================================================================
.. partition.rst - the mls_slice partition and its boundary
.. ===========================================================================

=========================
mls_slice Partition
=========================

1 Function
==========

``mls_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``). It holds the descriptor pipeline of one slice, its cost and
policy macros, the forwarding window, the output credit counter and its own
March engine. It runs on ``clk_core`` alone and has no asynchronous input.
Every input is registered inside the partition before it reaches logic, and
every output comes from a register, so that no path crosses the boundary
with more than wire and buffer delay on the far side.

2 Ports
=======

The ports of ``mls_slice`` are listed in the following table. Widths follow
the package ``mls_pkg``.

==================== ===== ===== ======================================================
Port                 Dir   Width Description
==================== ===== ===== ======================================================
``clk``              in    1     clk_core
``rst_n``            in    1     Synchronous reset, active low, registered at the top
``test_mode``        in    1     Test mode
``scan_en``          in    1     Scan shift enable
``scan_in``          in    6     Partition scan chain inputs
``scan_out``         out   6     Partition scan chain outputs (0 in RTL)
``desc_valid``       in    1     Descriptor valid, already gated by the top
``desc_ready``       out   1     Descriptor ready
``desc_data``        in    96    Descriptor word
``fb_valid``         in    1     Feedback valid from the top's port register
``fb_ready``         out   1     The slice can take a feedback word at the next edge
``fb_data``          in    64    Feedback word
``link_up``          in    4     Link-up bits from the broadcast register
``edca_delay``       in    112   EDCA delays, link ``l`` AC ``a`` at ``[l*28 + a*7 +: 7]``
``backlog``          in    80    Backlog of link ``l`` at ``[l*20 +: 20]``
``add_valid``        out   4     Copies chosen for each link, from stage S
``add_time``         out   80    Their airtime, link ``l`` at ``[l*20 +: 20]``
``dec_valid``        out   1     Decision valid, from stage O
``dec_data``         out   112   Decision word (section 3)
``dec_release``      in    1     One decision has left the top's FIFO
``cfg_valid``        in    1     Policy access request, held until ``cfg_done``
``cfg_write``        in    1     Write
``cfg_flow``         in    8     Flow index
``cfg_wdata``        in    32    Write data
``cfg_done``         out   1     One-cycle pulse: access done, read data valid
``cfg_rdata``        out   32    Read data
``init_cost``        in    16    Cost written by the sweep
``bist_run``         in    1     Run the March engine; low aborts it
``bist_done``        out   1     Engine done
``bist_fail``        out   2     [0] cost macro, [1] policy macro
``bist_signature``   out   16    Engine signature
``busy``             out   1     Sweep or BIST running, or a decision in flight
==================== ===== ===== ======================================================

3 Decision word
===============

The slice sends one decision word for each accepted descriptor, at stage O.
Its fields are given in the following table.

=========== ========= =====================================================
Bits        Field     Description
=========== ========= =====================================================
[1:0]       kind      0 single, 1 duplicate, 2 drop
[3:2]       first     Best link
[5:4]       second    Second link (duplicate only)
[13:6]      flow      Flow index within the slice
[25:14]     seq       Sequence number
[39:26]     length    Length in bytes
[71:40]     handle    Buffer handle
[91:72]     air0      Airtime on the best link, ns
[111:92]    air1      Airtime on the second link, ns
=========== ========= =====================================================

A drop decision enters no FIFO; the top counts it and returns no release.
The slice frees the credit of a drop itself.

4 Timing at the boundary
========================

The timing of the boundary is fixed, so that the block's rules in the
interface document hold. Edges are counted from the acceptance ``d`` of a
descriptor at the slice, which is the top's port.

========= ===================================================================
Edge      Event
========= ===================================================================
d         W: descriptor register
d + 1     R: macro address and tag compare registered
d + 2     F: macro data and window match registered
d + 3     M1: products, first half
d + 4     M2: airtime scaled; link-up and EDCA delay taken from the input
          register as it stands in the cycle before this edge
d + 5     A: predictions, with the backlog as it stands in the cycle
          before this edge
d + 6     S: choice; ``add_valid`` and ``add_time`` leave the slice
d + 7     O: ``dec_valid`` and ``dec_data`` leave the slice
d + 8     Top: decision registered beside the slice
d + 9     Top: decision written into the FIFO
d + 10    Top: output register loaded
d + 11    East transfer
========= ===================================================================

The top delivers link-up and EDCA delays of a status word transferred at
``s`` to the slice's input register at ``s + 3``, and the backlog that
includes its drained airtime at ``s + 4``. It delivers the backlog that
includes a decision leaving stage S at ``t`` at ``t + 4``.
