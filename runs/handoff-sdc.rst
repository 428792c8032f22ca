.. ===========================================================================
.. handoff-sdc.rst - resolved hand-off constraints against the sign-off
.. ===========================================================================

==========================================
handoff-sdc: Resolved Hand-off Constraints
==========================================

1 Setup
=======

The project's constraints count the port budgets from the mean clock
arrival at the registers, through ``at_mean_arrival`` in the sign-off's
``sdc.tcl``, which an integrator's session does not have. The hand-off
therefore carries each mode of both levels as plain SDC, one file for each
mode and corner, in ``build/handoff/LEVEL/constraints/LEVEL_MODE_CORNER.sdc``.
The project's own files are kept beside them in ``source/``.

``scripts/resolve_sdc.tcl`` writes one file. It runs in OpenROAD on the
routed netlist, the sign-off's parasitics and Liberty of the corner, with
``sdc.tcl`` sourced as in the sign-off session. The mode's constraints are
then read in a child interpreter that knows no SDC command. Each command it
meets is written out with its variables and expressions substituted and is
run in the session at once, so that ``at_mean_arrival`` measures the tree
at the same point of the constraints as the sign-off does. The object
queries keep their patterns, and the comment block above each source line
is carried over with the ruled section titles. OpenROAD was chosen over a
plain timer session because ``at_mean_arrival`` leaves the macros out of
the mean by their LEF class, which only the database knows.

``scripts/check_handoff_sdc.py`` (``make check-handoff-sdc``) reads every
file in a plain ``sta`` session with the hand-off netlist, the sign-off's
SPEF and the Liberty of the corner (for the top, the slice's Liberty view
from the hand-off). It fails on a line that is no SDC command, a Tcl
variable or a command substitution other than an object query, on any
warning of the timer, on a layout that the sign-off report did not time,
on a worst slack more than 1 ps (plus the report's own rounding) from the
report's item, and on any endpoint whose slack is more than 1 ps from the
sign-off session's own figure.

2 Form of the budgets
=====================

The budgets keep ``-reference_pin`` with the register that
``at_mean_arrival`` picked. Folding the arrival into numbers would lose the
common-path credit between the reference pin's clock path and the capture
path, and would split each budget into early and late figures, so it could
not give the sign-off's slacks to 1 ps.

The sign-off times each corner in a session of its own, and the register
nearest the mean differs by corner (for the slice ``u_window.g_entry[23]``
at SS, ``g_entry[5]`` at TT and ``g_entry[6]`` at FF). The generator picks
the same register as the sign-off at all 24 modes and corners. Whether one
file could serve every corner was tried by timing the SS files at TT and
FF, with the results given in the following table (hand-off minus
sign-off, in ps). One file per mode and corner is therefore written.

=========== ====== ============ ===========
Level       Corner Setup, func  Hold, func
=========== ====== ============ ===========
mls_slice   TT     +2.402       -0.505
mls_slice   FF     +3.656       -1.172
jacinth_mls TT     +1.325       +0.000
jacinth_mls FF     +1.448       -2.155
=========== ====== ============ ===========

3 Results
=========

The worst setup and hold of the sign-off report (SO) and of the plain
session on the resolved files (HO) are given in the following table, in ps.
The report gives five digits, so the differences of up to 0.05 ps at
setup are its rounding. Every endpoint (21,094 to 21,096 in the slice and
43,025 to 43,027 in the top) lies within 1 ps of the sign-off session's
figure, and the recovery, output setup and output hold items agree as well.

============ ======== ====== ========== ========== ======== ======== ======== ========
Level        Mode     Corner Setup SO   Setup HO   Diff     Hold SO  Hold HO  Diff
============ ======== ====== ========== ========== ======== ======== ======== ========
mls_slice    func     SS         56.434     56.434 +0.000     23.290   23.290 +0.000
mls_slice    func     TT        336.020    336.016 -0.004     14.647   14.647 +0.000
mls_slice    func     FF        372.690    372.694 +0.004      7.567    7.567 +0.000
mls_slice    shift    SS       4618.500   4618.475 -0.025     23.290   23.290 +0.000
mls_slice    shift    TT       4641.500   4641.528 +0.028     14.647   14.647 +0.000
mls_slice    shift    FF       4655.900   4655.950 +0.050      7.567    7.567 +0.000
mls_slice    capture  SS         56.434     56.434 +0.000     23.290   23.290 +0.000
mls_slice    capture  TT        336.020    336.016 -0.004     14.647   14.647 +0.000
mls_slice    capture  FF        372.690    372.694 +0.004      7.567    7.567 +0.000
mls_slice    bist     SS         56.434     56.434 +0.000     23.290   23.290 +0.000
mls_slice    bist     TT        336.020    336.016 -0.004     14.647   14.647 +0.000
mls_slice    bist     FF        372.690    372.694 +0.004      7.567    7.567 +0.000
jacinth_mls  func     SS         55.028     55.028 +0.000     21.770   21.770 +0.000
jacinth_mls  func     TT        197.210    197.212 +0.002     10.439   10.439 +0.000
jacinth_mls  func     FF        272.750    272.752 +0.002      4.219    4.219 +0.000
jacinth_mls  shift    SS       4284.300   4284.292 -0.008     21.770   21.770 +0.000
jacinth_mls  shift    TT       4385.700   4385.694 -0.006     10.439   10.439 +0.000
jacinth_mls  shift    FF       4439.500   4439.452 -0.048      4.219    4.219 +0.000
jacinth_mls  capture  SS         55.028     55.028 +0.000     21.770   21.770 +0.000
jacinth_mls  capture  TT        197.210    197.212 +0.002     10.439   10.439 +0.000
jacinth_mls  capture  FF        272.750    272.752 +0.002      4.219    4.219 +0.000
jacinth_mls  bist     SS         55.028     55.028 +0.000     21.770   21.770 +0.000
jacinth_mls  bist     TT        197.210    197.212 +0.002     10.439   10.439 +0.000
jacinth_mls  bist     FF        272.750    272.752 +0.002      4.219    4.219 +0.000
============ ======== ====== ========== ========== ======== ======== ======== ========

The report's setup item counts register and latch setup only. The output
ports have items of their own, so the timer's overall worst setup (for
example 233.936 ps at the slice's func TT, on ``desc_ready``) is not the
figure to compare.

4 Parasitics
============

The sign-off extracts the routed database afresh with its own via
resistances, and its SS, TT and FF files of a level are byte-identical,
since the kit has one RC set. The hand-off SPEF is the flow's own
extraction and differs from it. With the hand-off SPEF the same files gave
the differences in the following table (hand-off minus sign-off, in ps),
which no constraint can mend.

=========== ====== ============ ===========
Level       Corner Setup, func  Hold, func
=========== ====== ============ ===========
mls_slice   SS     -9.082       +0.331
mls_slice   TT     -6.562       -0.188
mls_slice   FF     -1.986       +0.696
jacinth_mls SS     -0.294       -1.112
jacinth_mls TT     +1.890       +0.709
jacinth_mls FF     +4.344       -2.677
=========== ====== ============ ===========

The comparison therefore uses the sign-off's SPEF, and the resolved files
are made with it. ``make all`` has the sign-off command extract each routed
level on its own (``--only parasitics``, into ``build/handoff-extract/``),
and the hand-off ships that SPEF in place of the flow's, as one file, after
checking that the three corner files are equal.

5 Liberty
=========

The sign-off reads its own copies of the kit's SEQ Liberty, which leave out
the when condition ``(ENA) + (!ENA * SE)`` on the CLK to GCLK arcs of the
ICG cells. With the kit's own files, func, capture and bist still agree
exactly, but in shift the gated clocks stop, and 13,816 of the slice's and
27,457 of the top's endpoints go untimed (``HANDOFF_LIBERTY=kit``). The
register picked by ``at_mean_arrival`` in shift then moves as well. Both
the generator and the check therefore read the sign-off's copies, and the
hand-off must state that shift is timed with that condition removed.

6 Fault
=======

``make check-handoff-sdc-fault`` lengthens the slice's ``fb_valid
fb_data*`` input budget at func TT from 600 to 610 ps in a copy and runs the
check on it, which must fail. It failed as follows.

::

    FAIL  func TT: worst setup 326.016 ps against the sign-off's 336.020 ps (-10.004)
    FAIL  func TT: 27 endpoints off by more than 1 ps, most -10.000 ps at setup fb_link_q[1]$_DFF_P_/D
    HANDOFF SDC FAIL mls_slice: 2 faults over 1 modes and corners

A file with a Tcl variable in one budget and a ``source`` line added failed
before timing, on both lines.

7 Open points
=============

* The figures above were made by running the rules' own commands on the
  layouts of ``signoff-slice-04`` and ``signoff-top-06``. The rules now take
  the parasitics and Liberty copies from the hand-off's own extraction, so
  ``make all`` builds the resolved files from a clean tree, and the check
  compares them with the last whole sign-off run of the same layout (its
  hash is checked).
* ``make check-handoff-sdc`` passed again in the release run rel-02, on the
  final layouts of both levels: all 24 modes and corners within 1 ps of
  the sign-off, largest difference 0.117 ps (recovery at func TT). The
  tables above were not renewed from it.
* Pulse width, minimum period and the electrical limits were not compared.
