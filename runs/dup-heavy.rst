.. ===========================================================================
.. dup-heavy.rst - what keeps the links idle under sustained load
.. ===========================================================================

=========================================
cls-01 to cls-07: Duplicate-heavy link use
=========================================

1 Runs
======

In the sustained duplicate-heavy run (bench ``dup_heavy``) release 1.0 puts
a word on each link in 650 of 1,000 cycles, and each slice accepts 390
descriptors per 1,000 cycles against its bound of 599. The testbench
classifies every decision and every link-cycle of the run's 10,000-cycle
window (``make classify``, CLASS lines), and the same classification runs on
the acceptance run ``workload`` and on ``dup_skew``, the duplicate-heavy
traffic with link costs of 1600, 1900, 2200 and 2500 (1/256 ns per byte), so
that one link really is cheaper. The runs are given in the following table.

======= ====================================================== =====================================================
Run     RTL and testbench                                      Command
======= ====================================================== =====================================================
cls-01  Release 1.0 (commit ``f604419``)                       ``make classify``
cls-02  Release 1.1, ``eco/rtl.patch`` with ``eco/tb.patch``   ``make classify SIM_BUILD=build/tb-eco``
                                                               ``BENCH_RTL_DIR=build/eco/rtl BENCH_TB_DIR=build/eco/tb``
cls-03  Attempt 2, own copies in the prediction                ``make attempt-own_copies``
cls-04  Attempt 3, cancels yield to the turn slice's head      ``make attempt-cancel_yield``
cls-05  Crossbar model of the specification, section 4.4       ``python3 model/crossbar_rate.py``
cls-06  Release 2.0 (commit ``a63958f``)                       ``make classify``
cls-07  Release 1.1 again, for the table of section 6          as cls-02, in a clean worktree of ``7bce5f2``
======= ====================================================== =====================================================

The commands of cls-02 to cls-04 and cls-07 are those of commit
``7bce5f2``, which holds release 1.1's patches and the ``attempts`` target.

2 Classification of release 1.0
===============================

Same-cycle collisions are pairs of single copies of different slices,
accepted at the same edge, that chose one link. Own-lag collisions are pairs
of single copies of one slice, accepted within five edges, on one link, so
that the later prediction could not hold the earlier copy. Each pair is a
tie when another eligible link had exactly the chosen prediction in one of
its decisions, near-equal when another came within 1/16 of it, and clear
otherwise. The counts of cls-01 are given in the following table.

========================= ========== ======== ========== ======== ===========
Window                    Pairs      Tie      Near-equal Clear    Edges with
                                                                  a shared link
========================= ========== ======== ========== ======== ===========
dup_heavy, same cycle     3,165      0        563        2,602    2,625 of 2,630
dup_heavy, own lag        8,004      0        1,837      6,167    ..
workload, same cycle      481        0        51         430      376 of 386
dup_skew, same cycle      3,386      0        547        2,839    2,788 of 2,850
========================= ========== ======== ========== ======== ===========

Exact ties do not occur in the sustained window: the cost averages of each
flow differ by a few percent from link to link, and that decides. In 3,164
of the 3,165 same-cycle pairs both slices took the eligible link with the
smallest backlog. Adding the slice's own copies of the last five edges to
its prediction would have moved the later decision of 2,730 own-lag pairs.
The earlier reading of the verification document (1,840 edges with two or
more single copies in 7,000 cycles) counted a shorter span; the window
holds 2,630 such edges, 2,625 with a shared link.

Each link-cycle of the window is counted once, by the first reason that
applies, as given in the following table (permille of link-cycles).

============================================= ========== ========== ========
Link-cycle                                    dup_heavy  dup_skew   workload
============================================= ========== ========== ========
Copy loaded                                   520        532        323
Cancel loaded                                 129        129        77
Idle, no head asks for the link               209        209        548
Idle, reserved for the turn slice's head      29         25         4
Idle, asked by a head that waits on another   111        103        45
link or on priority
============================================= ========== ========== ========

Every reserved cycle follows a cancel that took another link of the turn
slice's head at the same edge, the crossbar's case that the verification
document had named. It costs 29 permille. The largest share, 209 permille,
is a link that none of the four heads asks for: the heads ask for 2.9
links on average (one link in 1.3% of the edges, two in 20.4%, three in
50.0%, four in 28.0%), which is what independent choices give. The heads,
and not the slices' decisions, limit the rate. In ``dup_skew`` the cheaper
link changes the spread of copies over the links (6,137 on link 0 against
4,604 on link 3) but not the idle shares, and the slices accept 401 per
1,000 cycles against a bound of 606.

3 Cause
=======

The crossbar grants only the head of each slice's FIFO. With four heads
whose links are nearly independent, about a third of the link-cycles find
no head that asks for them or only heads that wait on another link. The
crossbar model of the specification (section 4.4, cls-05) gives 667 words
per link per 1,000 cycles for this mix and the interface's order, against
650 measured, and 654 for single copies alone, the known head-of-line
ceiling of a 4 x 4 crossbar. No ranking in the slice can lift the
ceiling, since a slice sees neither the other heads nor its own FIFO.

4 Attempts
==========

Three rules were tried, each addressing a share of the classification, and
run through the same window. Their figures are given in the following
table.

======================= ======================================== ========= ========= ===========
Run                     Rule                                     Link use  Accepted  Verdict
======================= ======================================== ========= ========= ===========
cls-01                  Release 1.0                              650       390       ..
cls-02 (attempt 1)      Tie order (flow + seq) mod 4, released   649       392       released
cls-03 (attempt 2)      Attempt 1 and the slice's own copies of  651       392       rejected
                        the last five decisions in each link's
                        prediction
cls-04 (attempt 3)      A cancel yields to the links of the      707       425       rejected
                        turn slice's head
======================= ======================================== ========= ========= ===========

Attempt 1 changes decisions only where predictions tie, which the window
never has, and is released because ties are common elsewhere: 11 of the
bench's 12 runs decide tied descriptors (at the start of traffic, every
cost is INIT_COST and every backlog 0), and release 1.0 sent every tie to
link 0. Attempt 2 removes the own-lag share of the slices' decisions but
not the heads' independence, and adds a 20-bit adder tree and 320 flip-flops
to the select stage for no gain. Attempt 3 takes the reserved share and
part of the blocked one, the gain that the model predicts (748), but it is a
change of the top's crossbar, which the head-of-line ceiling still holds
far below 850. It also lets a cancel wait behind copies for as long as the
turn slice's heads ask for its link, which the interface's alternation
rules out. The testbench passes it all the same: its scoreboard fails a
cancel that loads while copies hold the link's turn, but not a waiting
cancel that fails to load when its turn comes, because the interface gives
only the earliest edge at which a cancel enters its queue. That is a
weakness of the testbench, listed in the verification document. Attempt 2
fails the scoreboard, whose prediction leaves out the slice's own copies,
so only its figures are read. None reaches 850 words per link per 1,000 cycles or 85%
of the bound (509 per slice).

5 Open
======

The targets of 850 words per link and 85% of the bound stay missed with
release 1.1's 649 and 392 (65% of the bound). Reaching them needs queues by
link at the top, which is a change of the top's architecture and not an
ECO.

6 Release 2.0
=============

Release 2.0 replaces the crossbar (Jacinth-MLS Interface, section 4.5):
each link takes, for each slice, the oldest of the first four decisions
that still holds a copy for it, a duplicate's copies leave apart, and a
cancel withdraws a copy that has not left. The link-cycle classes change
with it, since no head and no reservation remain: a link-cycle carries a
copy or a cancel, is closed (register held or stopped), finds no buffered
copy for its link (unasked), or finds copies only beyond the look-ahead.
The figures of cls-06 beside those of cls-07 are given in the following
table (permille of link-cycles; 1.1's idle classes are those of section 2).

=============================== ============ ============ ============ ============ ============ ============
Link-cycle                      dup_heavy    dup_heavy    dup_skew     dup_skew     workload     workload
                                1.1          2.0          1.1          2.0          1.1          2.0
=============================== ============ ============ ============ ============ ============ ============
Copy loaded                     521          684          530          674          314          318
Cancel loaded                   128          176          132          172          75           78
Idle, no buffered copy asks     214          32           201          41           561          602
Idle, reserved for the turn     28           ..           28           ..           3            ..
Idle, asked by a blocked head   107          ..           106          ..           43           ..
Idle, copies beyond look-ahead  ..           107          ..           112          ..           0
Closed                          0            0            0            0            0            0
=============================== ============ ============ ============ ============ ============ ============

In ``dup_heavy`` the links carry 860 words per 1,000 cycles (649 in 1.1) and
each slice accepts 537 descriptors against a bound of 603, 89.1% of it
(65.0% in 1.1). The decisions' collision classes are unchanged in form and
show no ties in the sustained windows. In ``dup_skew`` the cheaper links
still carry the most words (948, 875, 804 and 756 per 1,000 cycles from the
cheapest), as in 1.1. The acceptance run ``workload`` keeps 997 permille,
11 cycles and a backlog of 5 cycles, and its idle link-cycles are those of a
link that nothing asks for.

The idle share that remains in ``dup_heavy``, 139 permille, is mostly copies
that wait behind four older decisions of their slice that still hold
copies for other links (107). A deeper look-ahead would take part of it,
at four more inputs of each link's word multiplexer per entry
(Jacinth-MLS Specification, section 4.4).

