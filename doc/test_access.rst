.. ===========================================================================
.. test_access.rst - TAP, BIST, configuration bridge and reset synchronizers
.. ===========================================================================

=================================
Jacinth-MLS Test Access and Reset
=================================

1 TAP
=====

1.1 Controller
--------------

The TAP controller follows the state machine of the referenced 1149.1
scan-test device (SN54BCT8245A, SN74BCT8245A scan test devices, section "TAP
controller state machine"). It moves at each rising edge of ``tck`` as
``tms`` selects. ``trst_n`` low forces Test-Logic-Reset at once, and the
controller answers in the first ``tck`` cycle after ``trst_n`` rises. Five
rising edges with ``tms`` high reach Test-Logic-Reset from any state. The
TAP flip-flops are reset by ``trst_n`` alone and are not on a scan chain.

The states, their codes (those of the sample implementation in IEEE
1149.1) and their actions are given in the following table.

==================== ===== ==================================================
State                Code  Action
==================== ===== ==================================================
Test-Logic-Reset     0xF   IDCODE selected, run bit cleared
Run-Test/Idle        0xC   ..
Select-DR-Scan       0x7   ..
Capture-DR           0x6   Selected data register captured
Shift-DR             0x2   Data register shifts, least significant bit first
Exit1-DR             0x1   ..
Pause-DR             0x3   ..
Exit2-DR             0x0   ..
Update-DR            0x5   Run bit loaded (BIST_CTRL only)
Select-IR-Scan       0x4   ..
Capture-IR           0xE   Instruction register captures 10000001
Shift-IR             0xA   Instruction register shifts
Exit1-IR             0x9   ..
Pause-IR             0xB   ..
Exit2-IR             0x8   ..
Update-IR            0xD   Instruction loaded
==================== ===== ==================================================

1.2 Instructions and data registers
-----------------------------------

The instruction register has 8 bits. The instructions and their data
registers are given in the following table. Every opcode not listed selects
BYPASS.

====== =========== ====== ========================================= =================
Opcode Name        Length Capture                                   Update-DR
====== =========== ====== ========================================= =================
0x01   IDCODE      32     Identity of the release (below)           ..
0x10   BIST_CTRL   1      Current run bit                           Run bit := [0]
0x11   BIST_STATUS 29     [0] done, [12:1] fail, [28:13] signature  ..
0xFF   BYPASS      1      0                                         ..
====== =========== ====== ========================================= =================

IDCODE holds the version in [31:28], the part number 0x4A4D in [27:12],
the maker field in [11:1] and 1 in [0]. The maker field is 0 in the block
and is set at chip integration. The version is advanced with each tape-out
revision from release 2.1 on. The configuration port's ID register holds
the same part number with the release's major and minor numbers
(Jacinth-MLS Interface, section 5.4). The values of each release are given
in the following table.

======== ============ ============ =======
Release  IDCODE       ID           Version
======== ============ ============ =======
1.0      0x14A4D001   0x4A4D0100   1
1.1      0x14A4D001   0x4A4D0100   1
2.0      0x14A4D001   0x4A4D0100   1
2.1      0x24A4D001   0x4A4D0201   2
2.2      0x34A4D001   0x4A4D0202   3
2.3      0x44A4D001   0x4A4D0203   4
2.4      0x54A4D001   0x4A4D0204   5
2.5      0x64A4D001   0x4A4D0205   6
======== ============ ============ =======

Releases 1.0, 1.1 and 2.0 read the same values, so a tester cannot tell
2.0 from 1.x by IDCODE or by ID.

``status_done`` is brought into the ``tck`` domain by a two-flop
synchronizer. BIST_STATUS captures the fail bits and the signature only
while the synchronized done is 1 and reads them as 0 otherwise, because the
engines hold them stable only while done is high. A capture sees done at
the third or fourth rising edge of ``tck`` after it rises.

1.3 Timing
----------

The edges of ``tck`` at which the TAP acts are given in the following
table.

================================== =============================================
Event                              Edge of ``tck``
================================== =============================================
``tms`` and ``tdi`` sampled        Rising
Capture and shift                  Rising edge that leaves the state
``tdo`` launched                   Falling, in Shift-DR and Shift-IR (else 0)   
Instruction and run bit updated    Falling, in Update-IR and Update-DR
IDCODE selected, run bit cleared   Falling in Test-Logic-Reset, or ``trst_n`` low
================================== =============================================

The run bit is a level in the ``tck`` domain and is synchronized into
``clk_core`` before it starts or aborts BIST.

2 BIST
======

2.1 March algorithm
-------------------

Each March engine tests all of its macros at once at the core clock, with
the same address and write data to every macro, using March C-. Data 0 is
the alternating background 0101 (bit 0 set) and data 1 its complement, so
neighbouring bits of a word always hold opposite values and a short between
them fails as well as a stuck or coupled cell. The elements are given in the
following table.

======= ========= ============ ==========
Element Order     Operations   Cycles
======= ========= ============ ==========
1       Up        w0           256
2       Up        r0, w1       512
3       Up        r1, w0       512
4       Down      r0, w1       512
5       Down      r1, w0       512
6       Up        r0           256
======= ========= ============ ==========

A read returns its word one cycle after the address, from the macro's
output register. The engine registers the compare result and the folded
word once more before it updates the fail bits and the signature, so the
last read lands three cycles after it was issued. Only the valid bits of
each macro are compared and folded.

2.2 Engine timing
-----------------

The sequence of one run is given in the following table. Edge ``s`` is the
first rising edge of ``clk_core`` that samples ``run`` high after a low
sample.

=============== ==============================================================
Edge            Event
=============== ==============================================================
s               ``sel`` rises, the fail bits and the signature are cleared
s + 1           First operation on the collar ports
s + 2560        Last operation (element 6, address 255)
s + 2563        ``done`` rises and ``sel`` falls with the last update
=============== ==============================================================

A run thus takes 2,563 cycles. The slices take ``run`` through an input
register, so their engines start one edge after the top's and are done at
``s + 2564``. After a core reset an engine needs one low sample of ``run``
before it starts.

``run`` low at any edge stops the engine and lowers ``sel`` and ``done`` at
that edge. The fail bits and the signature stay as they are until the next
start. On an abort the sequencer lowers ``run`` one edge before it starts
the sweep, so the top's ``sel`` has fallen before the sweep's first write
to the tracker banks. A run of a single cycle, which every engine gets on
an abort during the drain, raises ``sel`` for one cycle with no operation
on the collar ports. Like any start, it clears the fail bits and sets the
signature to 0xFFFF.

The engine's ``done`` falls with ``run``. BIST_STATUS reads the sequencer's
copy of done, the fail bits and the signature instead, which stays when the
run bit of a finished BIST is cleared (Jacinth-MLS Interface, section 7.2).

2.3 Signature
-------------

The word of every read, over all macros of the engine, is masked to the
valid bits and divided into 16-bit lanes. Macro ``m`` of an engine occupies
bits 64m to 64m + 63 of the word, whatever its width, and lane ``i`` holds
bits 16i to 16i + 15. The lanes of each engine are given in the following
table.

========== ===== ====================================================
Engine     Lanes Contents
========== ===== ====================================================
Slice      8     0 to 3 cost macro, 4 and 5 policy macro, 6 and 7 zero
Top        16    4k to 4k + 3 bank k (k = 0 to 3)
========== ===== ====================================================

The step ``M`` of a 16-bit value ``v`` shifts ``v`` left by one bit,
dropping bit 15, and exclusive-ORs the feedback mask 0xA011 into the result
if bit 15 of ``v`` was 1. It is the step of the MISR below with zero data.
The folded word is the exclusive-OR over all lanes of M^i (lane i), where
M^i is ``M`` applied i times. It is computed by Horner's rule from the
highest lane down::

    f = 0
    for i = L - 1 down to 0:
        f = M(f) xor lane(i)

Here ``L`` is the number of lanes of the engine and ``f`` is the folded
word. The fold is combinational and lies before the register that holds
the folded word (section 2.1).

The folded word is stepped into a 16-bit MISR with internal feedback on the
primitive polynomial x^16 + x^15 + x^13 + x^4 + 1 (feedback mask 0xA011),
which is set to 0xFFFF at the start. A step replaces the value ``s`` of the
register with M(s) xor ``f``. The top compresses the five engine signatures
in a register of the same kind. It sets the register to 0xFFFF and then
steps it once with each of slices 0 to 3 and then with its own engine.

The fault-free values are given in the following table. They are computed
by the March signature model (``model/march_signature.py``), which runs the
same algorithm, fold and MISR.

================= ======= ======= ============ ==========
Engine            Macros  Valid   Reads        Signature
================= ======= ======= ============ ==========
Slice (each)      2       64, 32  1,280        0x3DD9
Top               4       64 each 1,280        0xE796
Combined          ..      ..      5 steps      0x86BD
================= ======= ======= ============ ==========

A fault-free read does not fold to 0. Every valid lane of a fault-free
word holds the same background (0x5555 for data 0, 0xAAAA for data 1), so
the folded word depends on the data and on the number of valid lanes. The
model also predicts the fail bits and the signature with one planted fault
(section 2.5).

2.4 Fail bits
-------------

Fail bit ``i`` of an engine is set by any mismatch of macro ``i`` in a run
and is cleared at the next start. The macros of each engine are given in
the following table.

========== ===== ================================ ===========
Engine     Bit   Macro                            Valid bits
========== ===== ================================ ===========
Slice      0     Cost, 256 x 64                   64
Slice      1     Policy, 256 x 32                 32
Top        0-3   Reorder-release banks 0 to 3     64
========== ===== ================================ ===========

2.5 Fault detection
-------------------

The fault kinds that the macro models can plant, and the March elements of
section 2.1 that find them, are given in the following table. Bit b of
address A is the faulty cell. For the coupling and decoder kinds, A is the
victim and O the aggressor address.

=========== ============================================ ==============================================
Kind        Fault                                        Found by
=========== ============================================ ==============================================
``sa0``     Cell reads and stores 0                      Reads that expect 1
``sa1``     Cell reads and stores 1                      Reads that expect 0
``tf_up``   Cell cannot change from 0 to 1               The read after the failed write
``tf_down`` Cell cannot change from 1 to 0               The read after the failed write
``af``      A write to O also writes the word at A       With A below O, only elements 4 and 5 (down)
``cf0``     A write that raises bit b at O clears bit b  Depends on the order of A and O
            at A
``cf1``     A write that raises bit b at O sets bit b    Depends on the order of A and O
            at A
=========== ============================================ ==============================================

An ``af`` fault with A below O is missed by a test that runs all six
elements upward with the same operations, because A is then always read
before O is written. A ``cf0`` fault with A at 255 and O below it is found
only by the last read of the run (element 6, address 255), because
elements 1 to 5 write A after O or read it while it holds 0.

Every single-bit error and every whole-word error of one macro in one read
changes the folded word. An error e in lane i alone changes it by M^i e,
which is not 0 because ``M`` is invertible. Both backgrounds repeat every
two bits, so a whole-word error adds the same value X to each of the n
lanes j to j + n - 1 of its macro (n is 4 for a 64-bit macro and 2 for a
32-bit one). The folded word then changes by
M^j (M^n + I) (M + I)^-1 X. ``M`` is the companion matrix of a primitive
polynomial of degree 16, so M^n + I is invertible for 0 < n < 65,535 and
the change is not 0 for X not 0. An ``af`` fault leaves the complement of
the expected word at A (X = 0xFFFF), so it changes the folded word of
every read that it corrupts as well as setting its fail bit.

The same fault at the same bit and address of two macros of one engine
lies in lanes 4k apart for macros k apart. Its signature change in the
higher macro is M^(4k) applied to that in the lower, so the two faults leave
different signatures whenever either of them changes the signature. Errors
of several reads can still cancel in the MISR, so the fail bits, not the
signature, must decide whether a macro passes. The signature serves to tell
faults apart against the model.

3 Configuration bridge
======================

3.1 Handshake
-------------

The AHB-Lite slave on ``clk_fabric`` and the core half of the bridge on
``clk_core`` pass one access at a time over a four-phase handshake. The
signals are given in the following table.

============================================ ====== ======================== ==========================
Signal                                       From   Held                     Taken by the other side
============================================ ====== ======================== ==========================
``req``                                      Fabric ..                       Two-flop synchronizer
``req_write``, ``req_addr``, ``req_wdata``   Fabric While ``req`` is high    After synchronized ``req``
``ack``                                      Core   ..                       Two-flop synchronizer
``ack_error``, ``ack_rdata``                 Core   While ``ack`` is high    After synchronized ``ack``
``core_open``                                Core   ..                       Two-flop synchronizer
============================================ ====== ======================== ==========================

An access proceeds as follows:

1. The address phase of a legal access is registered. In the first cycle
   of the data phase the slave registers ``ahb_hwdata`` with the address
   into the request fields and raises ``req``, provided that ``req`` is low
   and its synchronized ``ack`` is low.
2. At the edge after synchronized ``req`` rises, the core half raises
   ``cfg_valid`` with the fields and holds both until the edge that samples
   ``cfg_done``.
3. At that edge ``cfg_valid`` falls and ``ack`` rises with ``ack_error``
   and ``ack_rdata``.
4. The slave sees synchronized ``ack``, lowers ``req`` and ends the
   transfer, with OKAY and the read data or with ERROR.
5. The core half lowers ``ack`` after synchronized ``req`` falls.

With a register that answers ``cfg_done`` in the cycle after ``cfg_valid``
rises, an access takes 6 or 7 wait states at the nominal clocks in
simulation. A policy access takes longer by its wait for a descriptor
cycle.

3.2 Responses
-------------

The responses of the slave are given in the following table.

======================================================== ================================
Condition                                                Response
======================================================== ================================
IDLE or BUSY transfer                                    OKAY, no wait state
``ahb_hsize`` not 2, or ``ahb_haddr[1:0]`` not 0         ERROR, no request
``core_open`` low at the address phase                   ERROR, no request
``core_open`` low at two edges in a row before ``ack``   ERROR
``ack`` with ``ack_error``                               ERROR
``ack`` without ``ack_error``                            OKAY, read data (0 for a write)
======================================================== ================================

ERROR takes two cycles, with ``ahb_hreadyout`` low in the first. The
second low sample of ``core_open`` lets an ``ack`` raised before the core
closed, and delayed by one more cycle in its synchronizer, still win. An
access ended by a closing core keeps ``req`` high until the core half
answers, so every handshake completes and a following access waits for it.
The configuration logic must therefore answer every ``cfg_valid`` with
``cfg_done``, and while the ports are closed it must answer with
``cfg_error`` and no effect.

3.3 Reset behaviour
-------------------

A fabric reset resets the slave and holds ``ahb_hreadyout`` low, with
``ahb_hresp`` OKAY, while the synchronized reset is low, and ``req`` falls
at its first edge. The slave keeps through its reset a flag that tells
whether the bus owes it a data phase. An edge with ``ahb_hready`` high sets
the flag if it samples an address phase that selects the slave (NONSEQ or
SEQ) and clears it otherwise. The flag has no reset. If it is set when the
reset ends, the slave gives the two-cycle ERROR response, so a data phase
under way when the slave enters reset, or one whose address phase is
sampled during the reset, is refused. A write so refused may or may not
have taken effect. The core half lowers ``ack`` when it sees ``req`` low,
and it gives no ``ack`` to an access whose ``req`` fell before
``cfg_done``.

The minimum fabric reset, 8 ``clk_fabric`` cycles and 8 ``clk_core``
cycles, whichever is longer, clears the handshake. The core half sees
``req`` low within 3 ``clk_core`` cycles. An ``ack`` raised in that window
is lowered 3 cycles later, so ``ack`` is low for good within 6 ``clk_core``
cycles of the reset, and the slave's synchronizer shows it low 2
``clk_fabric`` edges later, before the slave leaves reset at any ratio of
the two clocks. A reset that ends before a slow core half sees ``req`` low
would let its ``ack`` of the abandoned access answer the next access. When
the slave leaves reset, no acknowledgment of an older request can arrive,
and a request raised then is new to the core half even if the abandoned
access is still waiting for its ``cfg_done``.

A core reset resets the core half, which leaves reset with ``ack`` and
``cfg_valid`` low. ``core_open`` is low during the reset and the sweep that
follows it (at least 264 ``clk_core`` cycles), so the slave ends a waiting
access with ERROR and refuses new ones. A ``req`` that is still high when
the core half leaves reset was raised before the reset. The core half
answers it with ``ack_error`` at once and starts no ``cfg_valid``, so the
handshake completes and the access has no effect. The minimum core reset of
8 ``clk_core`` cycles is therefore enough.

4 Reset synchronizers
=====================

The reset of each clock domain passes two flip-flops without asynchronous
reset, so its assertion and its release both reach the domain only at
clock edges. The synchronizers are given in the following table.

================ ============== ==================================== ==================================
Reset            Clock          Output low from                      Output high from
================ ============== ==================================== ==================================
``rst_core_n``   ``clk_core``   Second rising edge after the fall    Second rising edge after the rise
``rst_fabric_n`` ``clk_fabric`` Second rising edge after the fall    Second rising edge after the rise
================ ============== ==================================== ==================================

In ``test_mode`` the output follows the reset pin directly, so that the
reset is controllable during scan. The synchronizer stages (``sync_stage1``
and ``sync_stage2``) carry no reset and are not scanned. Every other
flip-flop that is scanned has a synchronous reset or none.
