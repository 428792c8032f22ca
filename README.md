# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release run rel-02 (rel-03 builds the same layout): four slices stacked on the west, the top's column on the east">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | rel-03 | `git checkout b192f75 && make signoff` |

Release 1.1 keeps 1.0's RTL and scripts: its change is the patch
`eco/rtl.patch`, applied by `make eco` as a scripted stage on the routed 1.0
slice (`runs/eco-slice.rst`). `make signoff-eco` rebuilds 1.0 from a clean
checkout, applies the ECO and runs the sign-off command and the own checks
on the result; `make signoff` still rebuilds and signs off 1.0 alone. Its
netlists came out bit for bit in `rel11-01`; its whole sign-off was not run
again after this release's testbench additions, whose bench, coverage and
mutant checks of 1.0 pass in CI.

## Targets and results

The 1.1 figures come from the release run `rel11-01` (`runs/release-1.1.rst`,
57 min 40 s), the 1.0 figures from the release run `rel-03`
(`runs/release-1.0.rst`). Both were one make command in a clean clone of
the named commit; `rel11-01` rebuilt the 1.0 netlists bit for bit before
the ECO. Release 1.1 is not signed off: its slice misses the two
duplicate-heavy goals, which stand in `signoff/pending`, and the top's
`levels` check reads that OPEN verdict; every other check of both levels
passed, and the 10 own checks passed on the ECO layouts. Slack is at SS
with 5% OCV unless stated; the SRAM views are typical only, so SRAM paths
are estimates.

| Target | Limit | mls_slice 1.1 | mls_slice 1.0 | jacinth_mls 1.1 | jacinth_mls 1.0 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: 29 passed, goals open | PASS (29 checks) | OPEN: 29 passed, levels open | PASS (30 checks) |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +51.0 ps | +56.4 ps | +52.9 ps | +52.9 ps |
| Hold slack, every mode and corner | >= 0 | +7.6 ps | +7.6 ps | +7.9 ps | +7.9 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 7,407 | 51,409 | 51,409 |
| Throughput, acceptance run | >= 995 permille | 997 | 997 | 997 | 997 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 |
| `dup_heavy` words per link per 1,000 cycles (1.1 goal) | >= 850 | 649, missed | 650 | 649 | 650 |
| `dup_heavy` acceptance share of its bound (1.1 goal) | >= 85% | 65.0%, missed | 65.1% | 65.0% | 65.1% |
| Power, sustained duplicate-heavy run, SS | | 16.26 mW | 16.19 mW | 97.94 mW with the slices | 97.67 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.40% | 0.40% | 1.31% VDD, 1.38% VSS | 1.31% VDD, 1.38% VSS |
| ECO against 1.0 ([frozen]) | pins, outline, clock tree kept | 335 cells added, 316 removed, 112 resized, 20 moved, 1,051 nets rerouted | | unchanged (DEF, netlist, parasitics equal to 1.0's) | |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,565 | 14,517 | 25,612 | 25,612 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 17/20 |

## Status

Closed:

- Release 1.1: the cause of the duplicate-heavy run's idle links is
  classified from the testbench (`runs/dup-heavy.rst`): no tie occurs in
  that window, and the crossbar's head-of-line order, not the slices'
  choice, leaves a third of the link-cycles idle. The tie order is
  specified, reviewed (`doc/design_review.rst`, U1 to U6), and applied as
  an ECO on the routed slice with its pins, outline and clock tree held.
  The ECO netlist is proved equal to the resynthesized patched RTL, routes
  with 0 violations and meets setup and hold; the top ran through the
  sign-off again with the ECO slice's views (29 checks passed, `levels`
  open on the slice's verdict).
- Release 1.0 (commit `b192f75`): SIGNOFF PASS at both levels and 11 of 11
  own checks from one clean `make signoff` (`rel-03`, 1 h 0 min).
- CI (`.ci/run`) runs the bench of release 1.1's patched copy besides 1.0's
  function checks.

Open:

- The duplicate-heavy targets of release 1.1 are missed: 649 words per link
  per 1,000 cycles against 850, and 65% of the acceptance bound against 85%.
  Three rules were tried (tie order 649, the slice's own copies in its
  prediction 651, cancels yielding to the turn slice's head at the top
  707). The crossbar order caps such traffic near 667 (specification section
  4.4), so the targets need queues by link at the top, a change of the top's
  architecture. The two goals stand in `signoff/pending`, so the 1.1
  sign-off reads SIGNOFF OPEN, not PASS.
- The testbench does not fail a waiting cancel that is not loaded when its
  turn comes (the interface bounds only the earliest edge at which a cancel
  is queued), so it passes the crossbar attempt above.
- The hand-off's resolved constraints and their check are 1.0's; 1.1's
  hand-off views are the ECO's LEF, Liberty, GDS and netlists under
  `build/eco/`.
- The throughput goal passes with 2 permille to spare (997 against 995).
- The BIST signature cannot see an address-decoder fault; the per-macro
  fail bits do.
- Three top mutants in control logic stand with written reasons.
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The flat top's worst setup and hold are port paths whose budgets count
  from a mean arrival that includes the slices' registers; their difference
  from the top's sign-off figures was not measured.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the slice's
flow through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, proves that netlist
equal to the RTL, holds the placed design to the floorplan and scan targets,
writes the slice's views, runs the sign-off command's bench, coverage and
mutant checks at both levels and the bench of release 1.1's patched copy,
its early checks of both levels' constraints, and replays two bench runs
through the Python reference model.

Other targets: `make all` builds both levels of release 1.0 to GDS and
gathers the hand-off views (GDS, LEF, Liberty, netlist, SPEF, constraints)
under `build/handoff/`; `make signoff` rebuilds every level from a clean
checkout and runs the sign-off command and the project's own checks (`make
checks`); `make eco` applies release 1.1's ECO to the routed 1.0 levels under
`build/eco/`, and `make signoff-eco` does all of that from a clean checkout
and signs off the result; `make model` runs the Murphi protocol models;
`make bench`, `make model-check` and `make classify` run the testbench
alone, and `make attempts` runs the rejected rules of `runs/dup-heavy.rst`.

The project needs the machine's sign-off command `signoff`, which judges
every level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs,
besides OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the ASAP7
kit. `build/` holds every generated file and is not committed.

## Documents

The specification is `doc/specification.rst`, with `doc/interface.rst` for
what is seen at the ports and registers and `doc/partition.rst` for the
slice's boundary. The other documents cover the top's microarchitecture,
test access, constraints, floorplan, clocking, scan protocol, protocol
models, verification plan, own checks, review findings and integration.
