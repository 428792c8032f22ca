.. ===========================================================================
.. constraints.rst - timing constraints of Jacinth-MLS by mode
.. ===========================================================================

==========================
Jacinth-MLS Constraints
==========================

1 Clocks
========

The top level has three clock roots, and the partition ``mls_slice`` has
``clk_core`` alone on its port ``clk``. The periods by mode are given in the
following table, in ps as in the constraints.

============== ============== ====== ======= ====== ====== ============= ============
Clock          Port           func   capture bist   shift  Setup uncert. Hold uncert.
============== ============== ====== ======= ====== ====== ============= ============
clk_core       ``clk_core``   1111   1111    1111   10000  3% of period  8
clk_fabric     ``clk_fabric`` 2222   2222    2222   10000  3% of period  8
tck            ``tck``        40000  40000   40000  40000  1200          8
============== ============== ====== ======= ====== ====== ============= ============

The three clocks are asynchronous to one another in func, capture and bist.
In shift the SoC drives ``clk_core`` and ``clk_fabric`` from its one 100 MHz
test clock, so the two are timed as synchronous there, and ``tck`` stays
asynchronous.

On-chip variation is a derate of 5% early and late on every cell and net
delay. The SRAM macros have a typical view only, so their cells are derated
by 10% each way.

2 Modes
=======

Each mode holds the test pins by case analysis, as given in the following
table. Both levels use the same four modes.

======= ========= =========== ====================================================
Mode    scan_en   test_mode   Also held
======= ========= =========== ====================================================
func    0         0           ..
shift   1         1           ..
capture 0         1           ..
bist    0         0           Collar select of every SRAM wrapper, at 1
======= ========= =========== ====================================================

The collar select is held at the output of the March engine's select
register (``u_march.sel``), whose QN pin is 0 while the engine owns the
macros. At the top this covers the four reorder-release macros, and in the
partition its cost and policy macros.

Placement and routing use a separate constraint set in which ``scan_en`` and
``test_mode`` are left free, so that hold is repaired on the shift paths
too. At the top they take 10% of the period, ``scan_en`` against both
clk_core and clk_fabric and ``test_mode`` against clk_fabric alone, as it reaches
``ahb_hreadyout`` through the fabric reset bypass. In the partition they take
the boundary budget of section 4. The partition's timing views are written
from the same set without driving cells, because the view would otherwise
count the clock port's driver into every arc.

3 Port budgets
==============

Every budget counts from the mean arrival of its clock at the registers, and
every minimum delay is 0. The top's budgets are given in the following
table, in ps.

======= ====================================================== ========== ===== ======
Edge    Ports                                                  Clock      In    Out
======= ====================================================== ========== ===== ======
West    ``desc{k}_valid``, ``desc{k}_data``, ``desc{k}_ready`` clk_core   450   550
East    ``out{l}_*``, ``fb{k}_*``, ``st{l}_*``                 clk_core   500   550
North   ``ahb_*``                                              clk_fabric 1100  1100
South   ``tms``, ``tdi``, ``tdo``                              tck        20000 20000
South   ``scan_in``, ``scan_out``                              clk_core   10%   10%
======= ====================================================== ========== ===== ======

The output delay of ``tdo`` is taken from the falling edge of ``tck``, on
which it is launched. The scan ports have 40% of the period (4000 ps) in
shift and 10% in the other modes, where the chains stand still. In shift and
capture the synchronizers are bypassed, and ``rst_core_n`` and
``rst_fabric_n`` take the scan budget against their own clocks. Every input
is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 5 fF, a
receiving buffer with about 20 um of wire.

4 Partition budgets
===================

Every input of the partition is registered inside it and every output
comes from a register, so each boundary path is shared between the top and
the slice. Of the 1111 ps cycle, 1078 ps remain after the setup
uncertainty. The top's share is the slice's port delay: 600 ps on inputs and
700 ps on outputs. ``dec_release`` is the one exception inside, reaching the
ready register through a single multiplexer select.

The top's share is derived in the following table. The figures are
estimates from the first outline, in ps, and include 100 ps for the
difference between the top's and the slice's clock arrival.

=============================== ================================================ ===== =====
Path                            Top share                                        Sum   Budget
=============================== ================================================ ===== =====
West inputs to the slice        port budget 450, port buffer and strip 60         510   600
Top registers to the slice      clock-to-output 60, column and 12 um channel      450   600
                                with repeaters 250, gating 40, arrival 100
Slice ready to the west port    port budget 550, gate and port buffer 60,         640   700
                                wire 30
Slice to top registers          column and channel 250, setup 30, arrival 100     380   700
=============================== ================================================ ===== =====

This leaves the slice 478 ps from an input pin to its register and 378 ps
from a register to an output pin. The scan ports of the partition have the
same shares of the period as the top's.

5 Exceptions
============

The timing exceptions other than those on hold are listed in the following
table. There is no multicycle path, no clock group and no disabled arc, and
every false path is a hold exception (section 5.1).

=============== ==================================== ============== ==================================
Name            Exception                            Modes          Reason
=============== ==================================== ============== ==================================
Mode pins       Case analysis on ``scan_en`` and     every mode     Selects the mode (section 2)
                ``test_mode``
Collar select   Case analysis at ``u_march.sel``     bist           The March engine owns the macros
Core, fabric    Maximum delay of one core period     func, capture, Bridge handshake and held words
                each way                             bist           (section 6)
Core, TAP       Maximum delay of one core period     every mode     BIST run bit and BIST status
                each way                                            (section 6)
Resets          Maximum delay of one period of its   func, bist     Each reset reaches only its
                clock from ``rst_core_n`` and                       two-flop synchronizer
                ``rst_fabric_n``
TAP reset       Maximum delay of 20000 from          every mode     Asynchronous clear of the TAP,
                ``trst_n``                                          released while TMS is high
=============== ==================================== ============== ==================================

Each bound ignores clock latency, so a word that is held while its flag
crosses settles before the synchronized flag can take it. The layout's
constraint set takes the exceptions of func.

5.1 Hold exceptions
-------------------

Hold is checked on every path of the partition and on every path of the
top except those in the following table, which lists every hold exception
of each mode with its reason.

=================== ===================================== ============== ===============================================
Name                Paths                                 Modes          Reason
=================== ===================================== ============== ===============================================
Core, fabric        ``clk_core`` to ``clk_fabric`` and    func, bist     The clocks are asynchronous. Every crossing
                    back                                                 ends on a two-flop synchronizer or on a word
                                                                         that is held while its flag crosses (section 6)
Core, fabric        ``clk_core`` to ``clk_fabric`` and    capture        A capture pulses one clock while the other is
                    back                                                 stopped, so every crossing carries a value that
                                                                         stays still (Jacinth-MLS Scan Protocol,
                                                                         section 5)
Bridge in shift     ``clk_fabric`` to the data pins of    shift          The bridge's functional crossings end on the
                    ``u_bridge``, ``clk_core`` to the                    data pins of scan flops, which select their scan
                    data pins of ``u_ahb``                               input while shifting, and on the first stages of
                                                                         the bridge's synchronizers, which the scan
                                                                         protocol takes as unknown (Jacinth-MLS Scan
                                                                         Protocol, section 6). Setup is still checked on
                                                                         them, and the scan paths between the two clocks
                                                                         are checked for hold.
Core, TAP           ``clk_core`` to ``tck`` and back      func, bist     The clocks are asynchronous. The run bit and
                                                                         done cross through two-flop synchronizers, and
                                                                         the fail bits and the signature are held while
                                                                         done is high (section 6)
Core, TAP           ``clk_core`` to ``tck`` and back      shift,         ``tck`` is held low in scan test, so the TAP
                                                          capture        flops neither launch nor capture
Reset pins          From ``rst_core_n`` and               func, bist     Asynchronous inputs that reach only their
                    ``rst_fabric_n``                                     two-flop synchronizers
Reset first stages  Into ``sync_stage1`` of               shift,         In test mode the resets bypass the
                    ``u_core_reset`` and                  capture        synchronizers, so nothing reads what their
                    ``u_fabric_reset``                                   first stages capture
TAP reset           Removal from ``trst_n``               every mode     Asynchronous clear of the TAP, released while
                                                                         TMS is high so that the TAP stays in
                                                                         Test-Logic-Reset
=================== ===================================== ============== ===============================================

6 Crossings
===========

Every clock-domain crossing and asynchronous input of the top is listed in
the following table. The partition has none.

======================================== =============== ================================ ==============
From                                     To              Receiver                         Scheme
======================================== =============== ================================ ==============
``rst_core_n``                           clk_core        ``u_core_reset``                 Two-flop
``rst_fabric_n``                         clk_fabric      ``u_fabric_reset``               Two-flop
``trst_n``                               tck             TAP registers                    Asynchronous
                                                                                          clear
Request ``u_ahb.req``                    clk_core        ``u_bridge.u_req_sync``          Two-flop
Request write, address and data          clk_core        ``u_bridge`` request registers   Held, taken
                                                                                          under req
Acknowledgment ``u_bridge.ack``          clk_fabric      ``u_ahb.u_ack_sync``             Two-flop
Response error and read data             clk_fabric      ``u_ahb`` state and read data    Held, taken
                                                                                          under ack
``core_open``                            clk_fabric      ``u_ahb.u_open_sync``            Two-flop
BIST run bit ``u_tap.bist_run``          clk_core        ``u_bist_sync``                  Two-flop
BIST done ``u_ctrl.status_done``         tck             ``u_tap.u_done_sync``            Two-flop
BIST fail bits and signature             tck             ``u_tap`` data register          Held, taken
                                                                                          under done
======================================== =============== ================================ ==============

In shift and capture the reset synchronizers are bypassed, and the tester
changes the resets only between capture pulses. Scan chains that pass
between clk_core and clk_fabric do so through lockup latches and are timed
as synchronous in shift.
