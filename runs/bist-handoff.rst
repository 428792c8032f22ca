.. ===========================================================================
.. bist-handoff.rst - memory BIST results with planted faults
.. ===========================================================================

=============================================
bist-handoff: Memory BIST with Planted Faults
=============================================

1 Design under test
===================

The block holds 12 SRAM macros behind five March C- engines: the cost and
policy macros of each slice (fail bits 2s and 2s + 1 of slice s) and the
four tracker banks of the top (fail bits 8 to 11). BIST is started and read
over the TAP, and the March signature model gives the expected fail bits
and signature of every session. The test ``bist_faults`` runs after
``tap_bist`` in the run ``+test=tap_bist,bist_faults``, plants one fault in
each macro in turn, and ends with a fault-free session. The method is given
in Jacinth-MLS Verification, section 2.1, and the fault kinds in
Jacinth-MLS Test Access and Reset, section 2.5.

The results below are the same, line for line, on the RTL at both levels,
on the synthesized and final netlists of both levels from each of the four
start states, and for the test alone in the four-state simulator.

2 TAP session
=============

The scans of the session as run are given in the following table. Data
registers shift least significant bit first.

===== ====================== =========== ================== ============================
Step  Scan                   Length      Shifted in         Shifted out
===== ====================== =========== ================== ============================
1     IR, IDCODE             8           0x01               10000001 (capture)
2     DR, IDCODE             32          0                  0x14A4D001
3     IR, BYPASS             8           0xFF               10000001
4     DR, BYPASS             9           0x1A5              0x14A (0, then the input)
5     IR, BIST_CTRL          8           0x10               10000001
6     DR, BIST_CTRL          1           0                  Run bit of the last session
7     DR, BIST_CTRL          1           1                  0
8     IR, BIST_STATUS        8           0x11               10000001
9     DR, BIST_STATUS        29          0                  Status of the session
===== ====================== =========== ================== ============================

Steps 5 to 9 repeat for each of the 13 sessions. Step 9 follows step 8 by
2,150 core cycles, and done read 1 at the first status scan in every
session. Step 6 captured 0 before the first session and 1 before every
later one. A last BIST_CTRL scan clears the run bit.

3 Fault-free result
===================

The fault-free session (13) is given in the following table. The engine
signatures are the model's, since BIST_STATUS shows only the combined one.

================ ======== ========== ==================
Engine           Macros   Fail bits  Signature (model)
================ ======== ========== ==================
Slice 0 to 3     2 each   0          0x9577 each
Top              4        0          0x9577
Combined         12       0x000      0x68B1
================ ======== ========== ==================

BIST_STATUS read 0x0D162001 (done 1, fail 0x000, signature 0x68B1).

4 Planted faults
================

The sessions with a planted fault are given in the following table. A is
the faulty cell and O the aggressor address. "Elements" are the March
elements whose reads mismatch, by the model. The engine signature is the
model's, and fail bits, combined signature and BIST_STATUS were read over
the TAP, each equal to the model's value.

==== ============== ========================================== ========= ====== ========= ========= ============
No.  Macro          Fault                                      Elements  Fail   Engine    Combined  BIST_STATUS
==== ============== ========================================== ========= ====== ========= ========= ============
1    Slice 0 cost   ``cf0``, rise at O 0x40 clears A 0xFF b4   6         0x001  0x9567    0x69B1    0x0D362003
2    Slice 0 policy ``sa1``, A 0x3A b9                         2, 4, 6   0x002  0xAB14    0xCEA3    0x19D46005
3    Slice 1 cost   ``tf_up``, A 0x81 b17                      3, 5      0x004  0x24BB    0x26B7    0x04D6E009
4    Slice 1 policy ``tf_down``, A 0xC4 b30                    3, 5      0x008  0xBBD1    0xBD90    0x17B20011
5    Slice 2 cost   ``sa0``, A 0x25 b40                        2, 4, 6   0x010  0xBA38    0xD58D    0x1AB1A021
6    Slice 2 policy ``af``, write to O 0xA9 also writes A 0x17 4, 5      0x020  0x9577    0x68B1    0x0D162041
7    Slice 3 cost   ``tf_down``, A 0x00 b2                     3, 5      0x040  0x9557    0x68F1    0x0D1E2081
8    Slice 3 policy ``sa0``, A 0x6E b20                        2, 4, 6   0x080  0xEF52    0x9CFB    0x139F6101
9    Bank 0         ``sa1``, A 0xFF b63                        2, 4, 6   0x100  0x6774    0x9AB2    0x13564201
10   Bank 1         ``af``, write to O 0xFE also writes A 0x02 4, 5      0x200  0x9577    0x68B1    0x0D162401
11   Bank 2         ``tf_up``, A 0x90 b33                      3, 5      0x400  0x1A90    0xE756    0x1CEAC801
12   Bank 3         ``cf1``, rise at O 0x80 sets A 0x10 b7     4         0x800  0x5AD6    0xA710    0x14E21001
==== ============== ========================================== ========= ====== ========= ========= ============

Every session set the planted macro's fail bit alone. The two decoder
faults (6 and 10) leave the signature at its fault-free value, because a
whole-word difference cancels in the fold, so only their fail bits show
them. With all six elements run upward, faults 1, 6, 10 and 12 would not be
found at all (``model/march_signature.py --plan --ascending``).

The lines of session 1 and 13 from the final top netlist, seed 1:

::

    bist_faults: IR captured 10000001, IDCODE 0x14a4d001
    bist_faults: BYPASS shifted 0x1a5 out as 0x14a
    bist_faults: session 1, slice0.cost cf0: rise at 0x40 bit 4 forces 0xff bit 4 to 0: BIST_CTRL captured 0 then 0, BIST_STATUS 0x0d362003 after 1 scans: done 1 fail 0x001 signature 0x69b1
    bist_faults: session 13, no fault: BIST_CTRL captured 1 then 0, BIST_STATUS 0x0d162001 after 1 scans: done 1 fail 0x000 signature 0x68b1

5 Runs
======

The runs that gave these results, their folders under ``build/bistfault/``
and their wall times for ``+test=tap_bist,bist_faults`` are given in the
following table. The logs are ``bench/run.test=tap_bist,bist_faults.log``
for the RTL and ``gatesim/{synth,final}/run.test=tap_bist,bist_faults.{seed1,seed2,seed3,ones}.log``
for the netlists, each with a ``.cmd`` file beside it that repeats it.

=========================== ========================================================================== ============ ====================
Level and view              Command                                                                    Folder       Wall time per run
=========================== ========================================================================== ============ ====================
Top, RTL                    ``signoff run signoff/jacinth_mls.toml --only design,bench -j 4``          ``fn-top``   4.5 s
Slice, RTL                  ``signoff run signoff/mls_slice.toml --only design,bench -j 4``            ``fn-slice`` 3.8 s
Slice, synthesized netlist  ``signoff run signoff/mls_slice.toml --only gatesim -j 4``                 ``gs-slice`` 23.8 s to 24.2 s
Slice, final netlist        (same run)                                                                 ``gs-slice`` 36.9 s to 37.8 s
Top, synthesized netlist    ``signoff run signoff/jacinth_mls.toml --only gatesim -j 4``               ``gs-top``   8.0 s to 9.8 s
Top, final netlist          (same run)                                                                 ``gs-top``   14.1 s to 15.0 s
=========================== ========================================================================== ============ ====================

Each command takes ``--out build/bistfault/FOLDER``. All 12 RTL runs
together took 8.8 s at the top level and 7.0 s at the slice level. The run
alone on a quieter machine took 3.3 s, of which ``bist_faults`` was 1.3 s
and 74 us simulated. The final slice netlist's BIST run took 22 s before
the planted faults were added. The test alone (``+test=bist_faults``)
also passed in the team's four-state simulator with the same lines (folder
``fourstate``). It was run by hand from the bench's file list, because the
simulator targets in ``tools/`` do not list the test.

In the release run rel-02, the sign-off command's gate-level runs of both
levels ran ``+test=tap_bist,bist_faults`` again on the synthesized and
final netlists, the top's with its clock port buffers, from the same four
start states, and passed (``final/test=tap_bist,bist_faults passes from
seed1, seed2, seed3, ones`` at both levels). Its runs check the test's own
expectations; the per-session lines above were not printed again from it.

6 Failure on a bad input
========================

A copy of the bench file in ``build/bistfault/bad/``, with session 1's
fault planted in macro 1 (slice 0 policy) while the plan still expects fail
bit 0, failed as it must:

::

    bist_faults: session 1, slice0.policy cf0: rise at 0x40 bit 4 forces 0xff bit 4 to 0: BIST_CTRL captured 0 then 0, BIST_STATUS 0x0d362005 after 1 scans: done 1 fail 0x002 signature 0x69b1
    ERROR: bist_faults: slice0.policy cf0: rise at 0x40 bit 4 forces 0xff bit 4 to 0: fail bits 0x002, expected 0x001
    BENCH FAIL 1 errors, first: bist_faults: slice0.policy cf0: rise at 0x40 bit 4 forces 0xff bit 4 to 0: fail bits 0x002, expected 0x001

The signature of that session equals the one planned for the cost macro,
because bit 4 of both macros folds onto the same signature bit. The
fault-free ``tap_bist`` run with ``+sram_fault=slice1.policy,0x10,3,sa1``
failed as well (folder ``rtl``), with fail bits 0x008 and signature 0x4192,
the model's values for that fault:

::

    sram_fault: slice1.policy sa1 at 0x10 bit 3
    ERROR: BIST fail bits 0x008
    ERROR: BIST signature 0x4192, expected 0x68B1

7 Mutants
=========

The two survivors that the planted faults answer are given in the
following table, from ``mut-top`` and ``mut-slice`` (``--only mutants -j
4``).

===== ======= =========================================== ========== =====================================================
No.   Level   Mutant                                      Before     With planted faults
===== ======= =========================================== ========== =====================================================
2     top     Slice 2 cost macro address bit 4 inverted   Survived   Caught: signature 0x6BF4, expected 0xD58D (session 5)
              under ``bist_sel``
3     slice   March engine ``finish`` stuck at 1          Survived   Caught: fail bits 0x000, expected 0x001 (session 1)
===== ======= =========================================== ========== =====================================================

The top level caught 30 of 30 mutants and 17 of 20 in control logic (433
s), with survivors 99, 100 and 107, whose reasons in Jacinth-MLS
Verification, section 7.3, stand. The slice caught 30 of 30 and 20 of 20
(200 s). Under mutant 2 the faulty cell at 0x25 is read in the turn of
0x35, and 0x6BF4 is the model's signature for the same fault at 0x35.

8 Limits
========

The models hold one fault at a time, and faults that need time (retention)
or that act on reads of another address are not modelled. The signature
cannot show a whole-word fault, and it cannot tell two macros of one engine
apart when the faulty bit has the same position in both. The netlists were
simulated without delays, so the results say nothing of the macros'
timing. ``make bench`` still runs ``+test=tap_bist`` alone, because its run
list in ``tools/sim.mk`` was not changed, so ``bist_faults`` runs only in
the sign-off bench and by hand.
