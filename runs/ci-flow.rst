.. ===========================================================================
.. ci-flow.rst - the slice's CI flow and its checks
.. ===========================================================================

=======================
ci-flow: Checks of CI
=======================

1 Flow
======

``make ci-flow`` synthesizes both levels from a clean build, lays the
slice out through detailed placement, checks the database of global
placement (``flow/common/ci_checks.tcl``), proves that netlist equal to the
RTL, and holds the detailed placement to the floorplan and scan plan
(``scripts/check_layout.py``). The whole target takes 36 s on four
threads, the equivalence job 9 s of it.

2 First run
===========

The first run failed on its own checks. The lockup latches that the chain
stitch creates had no supply, because the stitch ran no ``global_connect``
after it::

  CHECK FAIL supply pin scan_lockup_0/VDD is unconnected
  CHECK FAIL supply pin scan_lockup_0/VSS is unconnected

The stitch now connects the supplies of every cell that it adds. The grid
check also failed, because the cells are not yet legal after global
placement and their rails miss the grid; it now checks the grid
and the macros alone at that stage.

3 Faults seen
=============

Each kind of fault was planted once and stopped the target, as the
following table shows.

=================================== ===============================================
Fault                               What stopped it
=================================== ===============================================
Constraint on a port that does not  the timer's warnings that the port is not found
exist                               and that the false path acts on nothing
Constraints without port delays     ``check_setup``: 258 output ports without an
                                    output delay, 5,800 unconstrained endpoints
Macro moved over the other one,     ``CHECK FAIL macros u_cost.u_macro and``
left unfixed                        ``u_policy.u_macro overlap`` and ``is PLACED,``
                                    ``not fixed``
Lockup latches without supply       ``CHECK FAIL supply pin ... is unconnected``
                                    (the real fault of the first run)
=================================== ===============================================

The lines of the logs are kept with the tools' notes
(``tools/ci_faults.log``).

4 Equivalence
=============

The netlist after global placement, with its 4,982 scan flops, six chains
and the scan_en tree, was proved equal to the RTL with ``scan_en`` held at
0 and the scan outputs removed on both sides. The reference holds an x
constant, so x in the RTL may take any value (``golden_x: dont_care``).
Checks of clock crossings are not part of this job.

5 Duration of the Whole CI (ci-time-01)
=======================================

``.ci/run`` was run on a fresh clone of commit ``e1cfcdf`` with
an empty environment apart from ``PATH`` and an empty ``HOME``, at its
default job count (``CI_JOBS`` = 8), right after the release run had
ended. Beside it ran only one timer session of about a minute on one
thread. It passed all seven steps::

  ci: 7 passed, 0 failed

and took 1,062 s (17 min 42 s), under the 20 minutes that CI aims at. The
CI that ran when the previous work landed (commit ``d0f31ba``) took 939 s. No
step was reorganized.
