# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release 2.3 (release run rel23-01): four slices stacked on the west, the top's column on the east"> <img src="runs/power-jacinth_mls.png" width="240" alt="Power density of jacinth_mls in release 2.2 on the duplicate-heavy run at SS (rel22-01), 0 to 0.016 mW/um2; the SRAM macros are the brightest areas">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 2.3 | `2debba4` | the top of 2.2 on new base layers, each slice's clock hung from SS and FF arrivals so that the flat top meets hold at FF; ID 0x4A4D0203, IDCODE 0x44A4D001; slice, outline, macros, pins, grid and spare groups of 2.2 | `rel23-01` | `git checkout 2debba4 && make signoff` |
| 2.2 | `c127313` | power recovery of 2.0 on new base layers: a clock gate in front of each SRAM macro; ID 0x4A4D0202, IDCODE 0x34A4D001; pins, outline, macros, grid and spare cells of 2.0 | `rel22-01` | `git checkout c127313 && make signoff` |
| 2.1 | `ded3b41` | 2.0 with a metal-only ECO of the routed top: ID reads 0x4A4D0201 and IDCODE 0x24A4D001; base layers, slice and clock tree are 2.0's | `rel21-01` | `git checkout ded3b41 && make signoff-21` |
| 2.0 | `4558421` | a crossbar that serves each link on its own, both levels rebuilt from RTL; RTL frozen at `52e482b` | `rel20-01` | `git checkout 4558421 && make signoff` |
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | `rel-03` | `git checkout b192f75 && make signoff` |

`make signoff` on main builds and signs off release 2.3 from RTL. Release
2.2's bench patch and identity mutants stay at its commit. Release 2.1's
make rules and sign-off configurations stay at its commit, since its
identity patch applies to 2.0's RTL only. Release 1.1's ECO patches live at
its commit; main keeps the functional-ECO rules that serve any later ECO
(`make eco` with `ECO_PATCH` and `ECO_REGISTERS`).

### RTL of 2.3

The RTL is 2.2's but for the identity in `rtl/mls_pkg.sv` (ID 0x4A4D0203,
IDCODE 0x44A4D001). The identity registers are the top's, so the slice's
netlist and layout are 2.2's byte for byte. The testbench `tb/` and the
simulation models `sim/` are locked at release 2.0's content; the 2.3
bench is `tb/` with `bench/2.3/tb.patch` (the expected ID and IDCODE),
built and checked against `tb/` by `make check-bench` before any run.

## Targets and results

The 2.3 figures come from the release run `rel23-01` (`runs/release-2.3.rst`,
one `make signoff` in a clean clone of `2debba4` beside the locked
limits, 69 min 38 s, exit status 0), the 2.2 figures from `rel22-01`
(`runs/release-2.2.rst`) and the 2.0 figures from `rel20-01`. Release 2.1
is 2.0 with another identity (`runs/release-2.1.rst`), and the 1.x figures
are in `runs/release-1.0.rst` and `runs/release-1.1.rst`. Slack is at SS
with 5% OCV unless stated; the SRAM views are typical only, so SRAM paths
are estimates. The slice of 2.3 is 2.2's, so its column holds for both.

| Target | Limit | mls_slice 2.2 and 2.3 | jacinth_mls 2.3 | jacinth_mls 2.2 | jacinth_mls 2.0 |
|---|---|---|---|---|---|
| `make signoff` | exit status 0 | .. | 0 | 2 (`check-flat-timing`) | 2 (`check-views`) |
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks, lock and record compared) | PASS (30 checks, lock and record compared) | PASS (30) | PASS (29) |
| Flat top, every port, 4 modes, SS and FF | >= 0 | .. | setup +44.2 ps, hold +8.8 ps; ports at FF at least +18.2 ps (`out3_valid`) | hold -8.1 ps at FF (`out1_data[75]`, 312 output bits) | hold +8.0 ps |
| Slices' mean clk_core arrival less the top's, SS and FF | within 12 ps | .. | -5.0 ps, +0.2 ps | +45.9 ps, +41.1 ps | .. |
| Power, sustained duplicate-heavy run, SS (goal) | 15.29 / 94.60 mW | 14.32 mW | 90.01 mW with the slices | 90.51 mW | 105.11 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.32% | 1.47% VDD, 1.61% VSS; 2.23% and 2.41% summed at 1.25x | 1.25%, 1.31% | 1.65% |
| Identity: ID, IDCODE | | .. | 0x4A4D0203, 0x44A4D001 | 0x4A4D0202, 0x34A4D001 | 0x4A4D0100, 0x14A4D001 |
| Setup slack, every mode, SS | >= 0 | +44.3 ps | +53.5 ps | +73.0 ps | +53.5 ps |
| Hold slack, every mode and corner | >= 0 | +8.8 ps | +9.2 ps | +9.1 ps | +9.4 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | 51,409 | 51,409 |
| `dup_heavy` words per link per 1,000 cycles (goal) | >= 850 | 860 | 860 | 860 | 860 |
| `dup_heavy` acceptance, share of 1000 / (1 + d + c) (goal) | >= 85% | 89.1% (537 of 603) | 89.1% | 89.1% | 89.1% |
| Throughput, acceptance run `workload` | >= 995 permille | 997 | 997 | 997 | 997 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,631 | 31,569 | 31,653 | 31,431 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 17/20 | 30/30, 17/20 |
| Identity mutants, bad bench patches | all caught | | 7 of 7, 7 of 7 (2.3) | 7 of 7, 6 of 6 (2.2) | |
| Own checks (`make checks`) | all pass, pending list kept | | 12 of 12 (both levels) | 10 of 11 | 10 of 11 |

Every bench FIGURE line of 2.3 equals 2.0's. The power goals are the
sign-off configurations' `[[goal]]` on `power_mw`, 10% below `rel20-01`.

## Status

Closed:

- Release 2.3 (`runs/layout-2.3.rst`, `runs/release-2.3.rst`): the flat hold
  miss of 2.2 was traced to the clock tree. The slices' registers ran 46 ps
  (SS) and 41 ps (FF) after the top's own, because each slice's clock pin
  hung straight on a tree net over up to 130 um of wire, chosen from SS
  arrivals alone, which moved the flat reference 28 ps past the top's at FF.
  Each slice pin now has a buffer of its own, fed by a chain of repeaters
  chosen against the slice's insertion measured at SS and FF, the top's tree
  is delayed at its root where the slices could not otherwise meet it, and a
  clock ECO on the routed top trims each chain (Jacinth-MLS Clock Trees,
  section 2, with the budget of 12 ps derived from the port margins). The
  flat top meets setup and hold at every port in every mode at SS and FF; no
  hold buffer was set at a port. The slice is 2.2's netlist and layout.
- The flat check compares every port's worst setup and hold with the top's
  own sign-off in each mode and corner, and its top side equals the
  sign-off's worst output slacks (`doc/checks.rst`, section 6); the
  largest differences by interface are in `runs/layout-2.3.rst`.
  `check-arrivals` measures the slices' and the top's mean arrivals and
  fails on 2.2's layouts (flat22-05).
- The pending list is kept: `make checks` on the final netlists fails when an
  own check fails without a row under its own name in `signoff/pending`, or
  when a row stands for a check that passes (`scripts/check_pending.py`,
  planted faults in `tests/cases/pending`). In 2.2 the flat hold miss stood
  in the README only; in 2.3 no check fails and the list is empty.
- CI is back near its aim: `.ci/run` holds only what the requirements list
  for it and took 10 min 31 s on a clean clone (ci-time-23). The Murphi
  models, the reference-model replays, the cancel-entry bench and its bad
  inputs, the bad bench patches and the identity mutants run in `make
  release-function`, which `make signoff` runs beside the layout.
- Release 2.3 reads ID 0x4A4D0203 and IDCODE 0x44A4D001 on its final
  netlists, and its seven identity mutants and seven bad bench patches are
  all caught.
- Release 2.2 (`runs/release-2.2.rst`, `runs/power-2.0.rst`,
  `runs/layout-2.2.rst`): the SRAM clock gate brought the top from 105.11
  to 90.51 mW. Releases 2.2, 2.1, 2.0, 1.1 and 1.0 stay rebuildable from
  their commits (table above).

Open:

- The flat port slacks still fall short of the top's own sign-off on the
  outputs, by up to 29 ps at FF and 48 ps at SS: the flat session's
  reference register, picked among all 29,270 registers, shares less of the
  tree with the output registers than the top's own reference does, so
  those paths earn less clock reconvergence credit. Every port is at least
  +18.2 ps flat.
- The top's worst setup slack fell from +73.0 to +53.5 ps in the new layout
  (`out2_ready` into the crossbar's release count at SS), and its static
  drop rose to 1.47% and 1.61% (limit 1.8%), 2.41% of 3% summed at 1.25
  times the workload. The cause of either was not traced.
- The clock chains are chosen before routing from estimated wires, which
  put the routed slices up to 15 ps off; the routed clock ECO brings them
  within the budget. The global-route estimate of the clock was not used,
  since it read 2.2's routed top 34 ps late at SS.
- The 2.2 and 2.3 netlists are proved equal to their own RTL (the sign-off's
  `equiv`), not to 2.0's: against 2.0's RTL the proof fails at the gated
  macro clock pins (run eq20-01).
- Power measures P2 to P4 of the plan (inferred register clock gates,
  threshold recovery, isolation of the predictor's multipliers) were not
  carried; P4 alone is estimated at up to 2.8 mW.
- The exact cancel-wait check needs a probe of the tracker's queue writes,
  so it runs on the RTL only (`make bench-entry`); the sign-off bench and
  the gate-level runs keep the port-only bound, which passes
  `cancel_delay.patch`.
- The duplicate-heavy link use clears its goal by 10 words (860 against
  850 per link per 1,000 cycles), and the throughput goal by 2 permille
  (997 against 995).
- Three top mutants in control logic stand with written reasons.
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The Murphi model of the crossbar was checked at buffers of 2 with a
  look-ahead of 1; a look-ahead of 2 did not finish in 200 s.
- `make release-function` takes about an hour, most of it the simulator's
  builds of the identity mutants.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the slice's
flow through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, proves that netlist
equal to the RTL, holds the placed design to the floorplan and scan targets,
writes the slice's views, builds the 2.3 bench and holds it to `tb/`, and
runs the sign-off command's bench, coverage and mutant checks at both
levels and its early checks of both levels' constraints. The steps run in
two lanes of four threads, the top's function checks in one and the
slice's steps in the other, each step into its own log under `build/ci/`.
The logs are printed in order at the end, followed by each step's verdict
and time. A whole `.ci/run` on a clean clone of `2debba4` (later commits change
documents and run records only) with an empty HOME on an idle machine
passed 7 of 7 steps in 10 min 31 s (run ci-time-23), against the limit of
180 min. The steps took the times in the following table.

| Step | Lane | Time |
|---|---|---|
| `ci-flow` | slice | 39 s |
| `abstract-slice` | slice | 48 s |
| `check-bench` | top | 1 s |
| `ci-function-top` | top | 603 s |
| `ci-early-slice` | slice | 122 s |
| `ci-early-top` | slice | 100 s |
| `ci-function-slice` | slice | 321 s |

`make release-function` runs the checks that CI leaves out: the Murphi
models, the replay of two bench runs through the Python reference model,
the bench with each cancel held from its entry edge and its bad inputs, the
bench check's bad patches and the 2.3 identity mutants. Every step runs, and
the target fails if any step fails. `make signoff` starts it beside the
layout and waits for it at its end, so every release run holds them.

Other targets: `make all` builds both levels to GDS and gathers the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, resolved constraints for
every mode and corner) under `build/handoff/`; `make signoff` rebuilds every
level from a clean checkout and runs the sign-off command and the project's
own checks (`make checks`) and `make release-function`; `make model` runs
the Murphi models; `make bench`, `make model-check` and `make classify` run
the testbench alone; `make check-bench`, `make bench-cases` and `make
identity-mutants` build and check the 2.3 bench, show the check failing on
bad patches and run the identity mutants; `make hand-mutants` runs the hand
mutants of `mutants/` through the bench; `make bench-entry` runs the bench
with each cancel held from its entry edge and `make xbar-cases` its bad
inputs; `make pictures` and `make power-maps` draw the layout and
power-density pictures of both levels from the last sign-off; `make eco
ECO_PATCH=... ECO_REGISTERS=...` makes a functional ECO of the routed
slice.

The project needs the machine's sign-off command `signoff`, which judges
every level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs,
besides OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout, Rumur and the
ASAP7 kit. Rumur is needed by `make model` alone. CI does not run the
models, so `.ci/run` does not install it; on a machine without it, install
the Debian package with `apt-get install rumur`. `build/` holds every
generated file and is not committed.

## Documents

The specification is `doc/specification.rst`, with `doc/interface.rst` for
what is seen at the ports and registers and `doc/partition.rst` for the
slice's boundary. The other documents cover the top's microarchitecture,
test access, constraints, floorplan, clocking, scan protocol, protocol
models, verification plan, own checks, review findings and integration.
