# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls-2.1.png" width="240" alt="Routed jacinth_mls of release 2.1 (run eco21-04, equal to release run rel21-01): release 2.0's layout with the identity rewired on spare cells; four slices stacked on the west, the top's column on the east">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 2.1 | `ded3b41` | 2.0 with a metal-only ECO of the routed top: ID reads 0x4A4D0201 and IDCODE 0x24A4D001; base layers, slice and clock tree are 2.0's | `rel21-01` | `git checkout ded3b41 && make signoff-21` |
| 2.0 | `4558421` | a crossbar that serves each link on its own, both levels rebuilt from RTL; RTL frozen at `52e482b` | `rel20-01` | `git checkout 4558421 && make signoff` |
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | `rel-03` | `git checkout b192f75 && make signoff` |

`make signoff` on main builds and signs off release 2.0 from RTL, since
2.1's base layers are 2.0's; `make signoff-21` rebuilds 2.0 from RTL, checks
that its netlists and DEFs are the released ones bit for bit, makes the
metal-only ECO and signs off both levels in their 2.1 configurations
(`signoff/*_21.toml`, written by `scripts/eco21_config.py`). Release 1.1's
ECO patches, attempts and configurations live at its commit; main keeps the
functional-ECO rules that serve any later ECO (`make eco` with `ECO_PATCH`
and `ECO_REGISTERS`), and release 2.1's identity patch is `eco/2.1/`.

### RTL freeze of 2.0

The RTL frozen for release 1.0 at `4c9bef6` was reopened for release 2.0
because of the run record Duplicate-heavy link use (`runs/dup-heavy.rst`,
cls-01 to cls-05): the 1.x crossbar grants only the head of each slice's
FIFO, which caps the sustained duplicate-heavy traffic near 667 words per
link per 1,000 cycles, so no ECO could reach 850. The 2.0 RTL is frozen at
commit `52e482b`, declared after its first full pass: both levels built from
it to GDS and signed off with SIGNOFF PASS (runs `signoff-slice-2.0` and
`signoff-top-2.0` in `runs/runs.csv`). Later commits change the testbench,
the layout scripts and the documents only.

## Targets and results

The 2.1 figures come from the release run `rel21-01` (`runs/release-2.1.rst`,
one `make signoff-21` in a clean clone of `ded3b41` beside the locked
limits), the 2.0 figures from `rel20-01` (`runs/release-2.0.rst`), the 1.1
figures from `rel11-01` and the 1.0 figures from `rel-03`. The slice of 2.1
is 2.0's. Slack is at SS with 5% OCV unless stated; the SRAM views are
typical only, so SRAM paths are estimates.

| Target | Limit | mls_slice 2.1 and 2.0 | jacinth_mls 2.1 | jacinth_mls 2.0 | jacinth_mls 1.1 | jacinth_mls 1.0 |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (30 checks in 2.1, lock compared) | PASS (31 checks, lock compared) | PASS (29 checks) | OPEN: 29 passed, levels open | PASS (30 checks) |
| Base layers (`frozen`): cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (netlist) | 0, 0, 0, 0; 30 nets rerouted | | | |
| Identity: ID, IDCODE | | 0x4A4D0100, 0x14A4D001 in 2.0 | 0x4A4D0201, 0x24A4D001 | 0x4A4D0100, 0x14A4D001 | same | same |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +58.3 ps | +53.5 ps | +53.5 ps | +52.9 ps | +52.9 ps |
| Hold slack, every mode and corner | >= 0 | +8.0 ps | +9.4 ps | +9.4 ps | +7.9 ps | +7.9 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | 51,409 | 51,409 | 51,409 |
| `dup_heavy` words per link per 1,000 cycles (goal) | >= 850 | 860 | 860 | 860 | 649 | 650 |
| `dup_heavy` acceptance, share of 1000 / (1 + d + c) (goal) | >= 85% | 89.1% (537 of 603) | 89.1% | 89.1% | 65.0% | 65.1% |
| Throughput, acceptance run `workload` | >= 995 permille | 997 | 997 | 997 | 997 | 997 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 | 5 |
| Power, sustained duplicate-heavy run, SS | | 16.99 mW | 105.11 mW with the slices | 105.11 mW | 97.94 mW | 97.67 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.40% | 1.65% | 1.65% | 1.38% | 1.38% |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,602 | 31,728 (patched RTL's reference) | 31,431 | 25,612 | 25,612 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 17/20 | 30/30, 17/20 | 30/30, 17/20 |
| Hand mutants (crossbar and tie order; 2.1 identity) | all caught | 21 of 21 | 5 of 5 | | | |
| Own checks (`make checks`) | all pass | 10 of 10 on the 2.1 top (views within 1.9 ps) | (both levels) | 10 of 11 (`check-views` 7.2 ps) | 10 of 10 | 11 of 11 |

The `dup_heavy` link-cycles of 2.0 split into copies 684, cancels 176,
nothing buffered for the link 32 and copies waiting only beyond the
look-ahead 107 permille, against 1.0's 520 copies, 129 cancels and 349 idle
(`runs/dup-heavy.rst`, section 6).

## Status

Closed:

- Release 2.1 (`runs/eco-2.1.rst`, `runs/release-2.1.rst`): the identity of
  each release is specified (interface section 5.4), 2.1 reads ID 0x4A4D0201
  and IDCODE 0x24A4D001, and the change is made on the routed 2.0 top by
  metal alone, with three spare XOR gates and two spare tie cells of four
  groups near the configuration read path and the TAP's data register. The
  sign-off's `frozen` check reads 0 cells added, removed, resized and moved
  at both levels (30 nets rerouted at the top); the netlist is proved equal
  to the patched RTL's synthesis. The 2.1 bench passes on the patched RTL
  and on the final netlists, fails all 12 runs on 2.0's RTL and on 2.0's
  netlists, and catches the five identity mutants (`make eco21-mutants`).
- The views check's 7.2 ps on 2.0 was traced to the view writer dropping
  the adders' carry-to-sum arc (FAx1, HAxp5); the top's views now carry it
  and agree with the flat top within 1.9 ps (`doc/checks.rst`, section
  13.1).
- Each cancel is now held to the interface's bound from its own entry edge
  (`make bench-entry`, in CI); 2.0's RTL passes all 12 runs, and the bad
  input `tests/cases/xbar/cancel_delay.patch` fails all 12 (`make
  xbar-cases`).
- Release 2.0: the crossbar was chosen with the extended rate model
  (specification section 4.4), specified (interface section 4.5), reviewed
  (`doc/design_review.rst`, V1 to V9, each with its test), modelled in
  Murphi (`make model`, in CI), and built from RTL at both levels. Both
  levels sign off with the locked limits unchanged and the duplicate-heavy
  goals in the top's configuration met (860 words per link, 89.1% of the
  bound).
- Releases 2.0, 1.1 and 1.0 stay rebuildable from their commits (table
  above).

Open:

- The exact cancel-wait check needs a probe of the tracker's queue writes,
  so it runs on the RTL only (`make bench-entry`); the sign-off bench and
  the gate-level runs keep the port-only bound, which passes
  `cancel_delay.patch`.
- The views check compares the worst path of each port group only; the
  per-port comparison that found the dropped arc was a probe, not a check.
  The views delivered with 2.0 stay 7.2 ps optimistic on the `fb` inputs'
  setup.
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
- The flat top's worst setup and hold are port paths whose budgets count
  from a mean arrival that includes the slices' registers; their difference
  from the top's sign-off figures was not measured.
- The slice's 2.1 `[frozen]` table holds its netlist, ports and clock tree
  against the 2.0 netlist; the sign-off command refuses a start DEF equal
  to the layout, so the slice's base layers are shown by make's hash check
  of its DEF instead.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the slice's
flow through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, proves that netlist
equal to the RTL, holds the placed design to the floorplan and scan targets,
writes the slice's views, runs the sign-off command's bench, coverage and
mutant checks at both levels, its early checks of both levels'
constraints, replays two bench runs through the Python reference model and
runs the Murphi models, runs the bench with each cancel held from its entry
edge and its bad inputs, and runs the bench, coverage and mutants of the
top in its 2.1 configuration.

Other targets: `make all` builds both levels to GDS and gathers the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, resolved constraints for
every mode and corner) under `build/handoff/`; `make signoff` rebuilds every
level from a clean checkout and runs the sign-off command and the project's
own checks (`make checks`); `make model` runs the Murphi models; `make
bench`, `make model-check` and `make classify` run the testbench alone;
`make hand-mutants` runs the hand mutants of `mutants/` through the bench;
`make bench-entry` runs the bench with each cancel held from its entry edge
and `make xbar-cases` its bad inputs; `make eco ECO_PATCH=...
ECO_REGISTERS=...` makes a functional ECO of the routed slice; `make eco21`
makes release 2.1's metal-only ECO, `make eco21-bench` and `make
eco21-mutants` run the 2.1 bench and its identity mutants.

The project needs the machine's sign-off command `signoff`, which judges
every level, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs,
besides OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout, Rumur and the
ASAP7 kit. `build/` holds every generated file and is not committed.

## Documents

The specification is `doc/specification.rst`, with `doc/interface.rst` for
what is seen at the ports and registers and `doc/partition.rst` for the
slice's boundary. The other documents cover the top's microarchitecture,
test access, constraints, floorplan, clocking, scan protocol, protocol
models, verification plan, own checks, review findings and integration.
