# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release 2.2 (release run rel22-01): four slices stacked on the west, the top's column on the east"> <img src="runs/power-jacinth_mls.png" width="240" alt="Power density of jacinth_mls in release 2.2 on the duplicate-heavy run at SS (rel22-01), 0 to 0.016 mW/um2; the SRAM macros are the brightest areas">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 2.2 | `c127313` | power recovery of 2.0 on new base layers: a clock gate in front of each SRAM macro; ID 0x4A4D0202, IDCODE 0x34A4D001; pins, outline, macros, grid and spare cells of 2.0 | `rel22-01` | `git checkout c127313 && make signoff` |
| 2.1 | `ded3b41` | 2.0 with a metal-only ECO of the routed top: ID reads 0x4A4D0201 and IDCODE 0x24A4D001; base layers, slice and clock tree are 2.0's | `rel21-01` | `git checkout ded3b41 && make signoff-21` |
| 2.0 | `4558421` | a crossbar that serves each link on its own, both levels rebuilt from RTL; RTL frozen at `52e482b` | `rel20-01` | `git checkout 4558421 && make signoff` |
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | `rel-03` | `git checkout b192f75 && make signoff` |

`make signoff` on main builds and signs off release 2.2 from RTL. Release
2.1's make rules and sign-off configurations stay at its commit, since its
identity patch applies to 2.0's RTL only; its bench patch
`eco/2.1/tb.patch` has lost a stray line that `patch` never read, and the
bench it builds is byte for byte the released one (run tbpatch21-01).
Release 1.1's ECO patches live at its commit; main keeps the
functional-ECO rules that serve any later ECO (`make eco` with `ECO_PATCH`
and `ECO_REGISTERS`).

### RTL of 2.2

The 2.0 RTL frozen at `52e482b` was reopened for release 2.2 only for the
power measure of the power plan (specification section 6.1): each SRAM
wrapper (`rtl/mls_sram_*.sv`) holds a clock gate in front of its macro,
opened by the collar's macro enable and by `scan_en`, and the identity in
`rtl/mls_pkg.sv`. Every other RTL line is 2.0's. The testbench `tb/` and the
simulation models `sim/` are locked at release 2.0's content; the 2.2 bench
is `tb/` with `bench/2.2/tb.patch` (the expected ID and IDCODE), built and
checked against `tb/` by `make check-bench` before any run. On main the
RTL reads release 2.3's identity (ID 0x4A4D0203, IDCODE 0x44A4D001), and
the bench folder is `bench/2.3/`; 2.2's stays at its commit.

## Targets and results

The 2.2 figures come from the release run `rel22-01` (`runs/release-2.2.rst`,
one `make signoff` in a clean clone of `c127313` beside the locked limits,
80 min 40 s; it ended with exit status 2 on the failed own check below)
and the 2.0 figures from `rel20-01` (`runs/release-2.0.rst`); release 2.1
is 2.0 with another identity (`runs/release-2.1.rst`), and the 1.x figures
are in `runs/release-1.0.rst` and `runs/release-1.1.rst`. Slack is at SS
with 5% OCV unless stated; the SRAM views are typical only, so SRAM paths
are estimates.

| Target | Limit | mls_slice 2.2 | jacinth_mls 2.2 | mls_slice 2.0 | jacinth_mls 2.0 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks, lock and record compared) | PASS (30 checks, lock and record compared) | PASS (28) | PASS (29) |
| Power, sustained duplicate-heavy run, SS (goal) | 15.29 / 94.60 mW | 14.32 mW (-15.7%) | 90.51 mW with the slices (-13.9%) | 16.99 mW | 105.11 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.32% | 1.31% | 0.40% | 1.65% |
| Identity: ID, IDCODE | | .. | 0x4A4D0202, 0x34A4D001 | .. | 0x4A4D0100, 0x14A4D001 |
| Setup slack, every mode, SS | >= 0 | +44.3 ps | +73.0 ps | +58.3 ps | +53.5 ps |
| Hold slack, every mode and corner | >= 0 | +8.8 ps | +9.1 ps | +8.0 ps | +9.4 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | 7,407 | 51,409 |
| `dup_heavy` words per link per 1,000 cycles (goal) | >= 850 | 860 | 860 | 860 | 860 |
| `dup_heavy` acceptance, share of 1000 / (1 + d + c) (goal) | >= 85% | 89.1% (537 of 603) | 89.1% | 89.1% | 89.1% |
| Throughput, acceptance run `workload` | >= 995 permille | 997 | 997 | 997 | 997 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,631 | 31,653 | 14,602 | 31,431 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 20/20 | 30/30, 17/20 |
| Identity mutants of 2.2, bad bench patches | all caught | | 7 of 7, 6 of 6 | | |
| Own checks (`make checks`) | all pass | 10 of 11: `check-flat-timing` misses hold by 8.1 ps at FF on `out1_data[75]`; views within 3.1 ps per port | (both levels) | 10 of 11 (`check-views` 7.2 ps) | |

Every bench FIGURE line of 2.2 equals 2.0's. The power goals are the
sign-off configurations' `[[goal]]` on `power_mw`, 10% below `rel20-01`.

## Status

Closed:

- Release 2.2 (`runs/release-2.2.rst`, `runs/power-2.0.rst`,
  `runs/layout-2.2.rst`): the profile of 2.0 (prof20-01) showed 29 mW of the
  top's 105.11 mW in the SRAM macros' clock pins, charged at every edge while
  the macros are enabled 54 to 59% of the time; the power plan
  (specification section 6.1) weighed four measures and carried the SRAM
  clock gate. Both levels sign off with the locked limits and the locked
  bench unchanged, 14.32 mW per slice and 90.51 mW at the top against goals
  of 15.29 and 94.60 mW. The pins of both levels keep 2.0's shapes.
- The views check compares every port's worst setup and hold path at each
  mode and corner (`doc/checks.rst`, section 13.2); it fails on release
  2.0's views at nine `fb` inputs (up to +7.2 ps, views22-2.0) and passes
  on 2.2's within 3.1 ps (rel22-01).
- Release 2.2 reads ID 0x4A4D0202 and IDCODE 0x34A4D001 on its final
  netlists, and the seven identity mutants and six bad bench patches are
  all caught (`make identity-mutants`, `make bench-cases`, both run by
  `make release-function`).
- `check-handoff-sdc` ran in the 2.2 release run on the 2.2 layouts and
  passed (12 modes and corners of each level within 1 ps of the sign-off).
- Release 2.1 (`runs/eco-2.1.rst`, `runs/release-2.1.rst`): the identity of
  each release is specified (interface section 5.4) and 2.1 was made on the
  routed 2.0 top by metal alone.
- Release 2.0: the crossbar was chosen with the extended rate model
  (specification section 4.4), specified (interface section 4.5), reviewed
  (`doc/design_review.rst`, V1 to V9, each with its test), modelled in
  Murphi (`make model`, run by `make release-function`), and built from
  RTL at both levels.
- Releases 2.1, 2.0, 1.1 and 1.0 stay rebuildable from their commits
  (table above).

Open:

- The flat top misses hold at FF by 8.1 ps on the crossbar's output ports
  (`out1_data[75]`, `out0_data[87]` and their neighbours) in
  `check-flat-timing`, where the top's own sign-off gives the same path
  +41.8 ps. The flat budgets count from the register nearest the mean clock
  arrival over every register of the block, two thirds of them in the
  slices. In the 2.2 top the slices' clock pins arrive 31 ps later at FF
  than in 2.0 (mean 148.6 against 117.8 ps), while the top's own registers
  arrive as before (248.8 against 247.2 ps), so the slices' registers moved
  from 8 ps before the top's mean to 24 ps after it and took the reference
  with them, 61 ps after the output registers' clock (probe flat22-01). The
  flow hangs each slice's clock pin on a tree net chosen by its SS arrival
  and the slice's SS insertion delay alone, which gave nets 16 ps later at
  SS than in 2.0. In 2.0 the flat hold was +8.0 ps. This is the one own
  check of 2.2 that fails.
- The 2.2 netlists are proved equal to the 2.2 RTL (the sign-off's
  `equiv`), not to 2.0's: against 2.0's RTL with the 2.2 identity the proof
  fails at the gated macro clock pins (run eq20-01), since the macros are
  compared at their pins and the tool cannot know that an edge with the
  enable low leaves a macro unchanged. The function is shown unchanged by
  the locked bench and the sign-off's gate-level runs instead.
- Power measures P2 to P4 of the plan (inferred register clock gates,
  threshold recovery, isolation of the predictor's multipliers) were not
  carried; P4 alone is estimated at up to 2.8 mW.
- The slice's worst setup path moved from the predictor's first multiplier
  stage at +58.3 ps to another of its bits at +44.3 ps in the new layout.
- The exact cancel-wait check needs a probe of the tracker's queue writes,
  so it runs on the RTL only (`make bench-entry`); the sign-off bench and
  the gate-level runs keep the port-only bound, which passes
  `cancel_delay.patch`.
- The duplicate-heavy link use clears its goal by 10 words (860 against
  850 per link per 1,000 cycles); the rate model falls near 850 where
  acknowledgments come 30 to 100 edges after the copy (specification
  section 4.4).
- The throughput goal passes with 2 permille to spare (997 against 995).
- Three top mutants in control logic stand with written reasons.
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The Murphi model of the crossbar was checked at buffers of 2 with a
  look-ahead of 1; a look-ahead of 2 did not finish in 200 s.
- The difference between flat and sign-off port figures is measured for
  the worst output hold path only (50 ps at FF, first item above); the
  other ports were not compared.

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
and time. A whole `.ci/run` on a copy of this tree with an empty HOME passed
7 of 7 steps in 12 min 59 s, against the limit of 180 min, on a machine that
also ran other layout and timing jobs (one-minute load average 1.9 at the
start and 8 to 11.5 during the run, the CI's own 8 threads included). The
steps took the times in the following table.

| Step | Lane | Time |
|---|---|---|
| `ci-flow` | slice | 51 s |
| `abstract-slice` | slice | 62 s |
| `check-bench` | top | 2 s |
| `ci-function-top` | top | 750 s |
| `ci-early-slice` | slice | 172 s |
| `ci-early-top` | slice | 132 s |
| `ci-function-slice` | slice | 360 s |

`make release-function` runs the checks that CI leaves out: the Murphi
models, the replay of two bench runs through the Python reference model,
the bench with each cancel held from its entry edge and its bad inputs, the
bench check's bad patches and the 2.3 identity mutants. Every step runs, and
the target fails if any step fails. `make signoff` runs it after the
sign-off runs and the own checks, so every release run holds them.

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
