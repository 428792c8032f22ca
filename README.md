# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release 2.4 (layout24-01, which the release runs rebuild bit for bit): four slices stacked on the west, the top's column on the east"> <img src="runs/power-jacinth_mls.png" width="240" alt="Power density of jacinth_mls in release 2.2 on the duplicate-heavy run at SS (rel22-01), 0 to 0.016 mW/um2; the SRAM macros are the brightest areas">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 2.4 | `4ce41b8` | 2.3 with four function defects mended in the RTL (AHB-Lite response around a fabric reset, tracker restart after untracked sequence numbers, BIST abort, shift hold into the bridge's synchronizers), both levels laid out anew; ID 0x4A4D0204, IDCODE 0x54A4D001 | `rel24-02` | `git checkout 4ce41b8 && make signoff` |
| 2.3 | `2debba4` | the top of 2.2 on new base layers, each slice's clock hung from SS and FF arrivals so that the flat top meets hold at FF; ID 0x4A4D0203, IDCODE 0x44A4D001 | `rel23-01` | `git checkout 2debba4 && make signoff` |
| 2.2 | `c127313` | power recovery of 2.0 on new base layers: a clock gate in front of each SRAM macro; ID 0x4A4D0202, IDCODE 0x34A4D001 | `rel22-01` | `git checkout c127313 && make signoff` |
| 2.1 | `ded3b41` | 2.0 with a metal-only ECO of the routed top: ID reads 0x4A4D0201 and IDCODE 0x24A4D001 | `rel21-01` | `git checkout ded3b41 && make signoff-21` |
| 2.0 | `4558421` | a crossbar that serves each link on its own, both levels rebuilt from RTL; RTL frozen at `52e482b` | `rel20-01` | `git checkout 4558421 && make signoff` |
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | `rel-03` | `git checkout b192f75 && make signoff` |

`make signoff` on main builds and signs off release 2.4 from RTL. Files of
earlier releases that the 2.4 layout no longer needs stay in the tree,
outside the build and CI, and run at their release's commit: the 2.3
bench patch, its check and its bad patches (`bench/2.3/`,
`scripts/check_bench_build.py`, `tests/cases/bench/`; `make check-bench`
and `make bench-cases` at `2debba4`), the 2.1 metal ECO
(`eco/2.1/`, `flow/common/eco_metal.tcl`, `flow/common/eco_spares.py`;
`make signoff-21` at `ded3b41`) and the 1.1 functional ECO (`make
signoff-eco` at `7bce5f2`). Main keeps the functional-ECO rules that
serve any later ECO (`make eco` with `ECO_PATCH` and `ECO_REGISTERS`).

### RTL of 2.4

The RTL is 2.3's with four repairs (`runs/release-2.4.rst` has the cause
and test of each):

- `mls_ahb_slave` keeps through its own reset whether the bus owes it a data
  phase, and refuses that phase with ERROR once the reset ends
  (`ahb_reset_phase`).
- Each slice keeps a flag per flow that says its last decision was a
  duplicate. A duplicate of an unmarked flow carries the restart bit 112 of
  the decision word (a new slice pin), and the top's tracker bank writes
  that flow's word anew (`tracker_wrap`, `tracker_flags`).
- An abort of BIST in the drain lets the drain finish and sweeps both
  levels, the top's sweep waits for the March engine to release the banks,
  and a bank reads no acknowledgment while the sweep or the engine owns
  its macro (`bist_abort_drain`, `bist_abort_march`).
- The scan protocol takes the bridge's six synchronizer flops as unknown,
  since hold into their first stages is not checked in shift.

The identity is ID 0x4A4D0204 and IDCODE 0x54A4D001 (`rtl/mls_pkg.sv`). The
testbench `tb/` is the project's own again and expects that identity; the
simulation models `sim/` and the limits stay locked.

## Targets and results

The 2.4 figures come from the release run `rel24-02` (`runs/release-2.4.rst`,
one `make signoff` in a clean clone of `4ce41b8` beside the locked limits,
130 min 38 s, exit status 0), and the 2.3 figures from `rel23-01`. Earlier figures are in the release
records under `runs/`. Slack is at SS with 5% OCV unless stated; the SRAM
views are typical only, so SRAM paths are estimates.

| Target | Limit | mls_slice 2.4 | jacinth_mls 2.4 | mls_slice 2.3 | jacinth_mls 2.3 |
|---|---|---|---|---|---|
| `make signoff` | exit status 0 | .. | 0 | .. | 0 |
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks, lock and record compared) | PASS (30 checks, lock and record compared) | PASS (29) | PASS (30) |
| Flat top, every port, 4 modes, SS and FF | >= 0 | .. | setup +45.3 ps, hold +9.6 ps; output ports at FF at least +17.6 ps (`out3_data[17]`) | .. | setup +44.2 ps, hold +8.8 ps; +18.2 ps |
| Slices' mean clk_core arrival less the top's, SS and FF | within 12 ps | .. | +2.6 ps, +1.8 ps | .. | -5.0 ps, +0.2 ps |
| Power, sustained duplicate-heavy run, SS (goal) | 15.29 / 94.60 mW | 14.62 mW | 91.35 mW with the slices | 14.32 mW | 90.01 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.32% | 1.36% VDD, 1.38% VSS; 2.10% and 2.13% summed at 1.25x | 0.32% | 1.47%, 1.61% |
| Identity: ID, IDCODE | | .. | 0x4A4D0204, 0x54A4D001 | .. | 0x4A4D0203, 0x44A4D001 |
| Setup slack, every mode, SS | >= 0 | +45.5 ps | +78.9 ps | +44.3 ps | +53.5 ps |
| Hold slack, every mode and corner | >= 0 | +9.7 ps | +9.4 ps | +8.8 ps | +9.2 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | 7,407 | 51,409 |
| `dup_heavy` words per link per 1,000 cycles (goal) | >= 850 | 864 | 864 | 860 | 860 |
| `dup_heavy` acceptance, share of 1000 / (1 + d + c) (goal) | >= 85% | 89.5% (537 of 600) | 89.5% | 89.1% (537 of 603) | 89.1% |
| Throughput, acceptance run `workload` | >= 995 permille | 998 | 998 | 997 | 997 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 15,424 | 31,895 | 14,631 | 31,569 |
| SLVT share of the cells | <= 28% | 3.9% | 11.6% | .. (pass) | .. (pass) |
| Scan flops on chains, chains | every scan flop | 5,239 on 6 chains of 873 or 874 | 30,252 with the slices' on 8 chains of 3,781 or 3,782 | 4,982 on 6 (release 2.0's count) | 29,219 on 8 (release 2.0's count) |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 20/20 | 30/30, 17/20 |
| Identity mutants | all caught | | 7 of 7 (2.4) | | 7 of 7 (2.3) |
| Own checks (`make checks`) | all pass, pending list kept | | 12 of 12 (both levels) | | 12 of 12 |

The duplicate-heavy figures moved by a few words from 2.3's, because a
restart write holds a bank's reads for two edges and the bench's stimulus
follows the design's timing; latency and backlog are unchanged and
throughput rose by one permille. The power goals are the sign-off
configurations' `[[goal]]` on `power_mw`, 10% below `rel20-01`.

## Status

Closed:

- Release 2.4 (`runs/release-2.4.rst`): the four defects of 2.3 found at the
  ports are mended in the RTL, each with a test that fails on 2.3's RTL and
  passes on 2.4's (`ahb_reset_phase`, `tracker_wrap`, `bist_abort_march`,
  `bist_abort_drain`; `tracker_flags` for every flag of the slice), and both
  levels are laid out anew and signed off. The documents state the new
  behaviour: the AHB-Lite ERROR response around a fabric reset
  (Jacinth-MLS Interface, section 6), the tracker's restart (section 4.6),
  the abort (section 7.2), and the hold exceptions of every test mode with
  their reasons (Jacinth-MLS Constraints, section 5.1). The Murphi
  tracker model holds with the restart and gives a counterexample without
  it (`murphi/traces/tracker_norestart.txt`).
- The interface, test access, integration and specification documents were
  made true of the design where readers found them false or silent (output
  credit, LATE_COUNT, the cancel queue wait, the fabric reset's minimum of
  8 `clk_fabric` and 8 `clk_core` cycles, and the listed gaps), and the
  documents state the present design once.
- The flat top meets setup and hold at every port in every mode at SS and
  FF, and the slices' registers stand within 3 ps of the top's own.
- The pending list is kept and empty: every own check passes on the final
  netlists, and each fails on its planted fault on the 2.4 layouts
  (faults24-01). The layout check's new bounds fail on
  `tests/cases/utilization/crowded.def`.

Open:

- The slice outline of release 1.0 holds the larger 2.4 netlist at 56.3%
  (62.7% placed). The layout check's bounds were 53 to 55% and 62%, the
  sizing target of the first outline; they are now the outline writer's
  60% and the utilization check's 64% (Jacinth-MLS Floorplan and Scan
  Plan, section 9).
- The flat port slacks fall short of the top's own sign-off on the
  outputs, by up to 32 ps at FF and 57 ps at SS (`ahb_hresp` in the test
  modes): the flat session's reference register shares less of the tree
  with the output registers than the top's own reference does, so those
  paths earn less clock reconvergence credit. Every port is at least
  +17.6 ps flat.
- The 2.x netlists are proved equal to their own RTL (the sign-off's
  `equiv`), not to 2.0's: against 2.0's RTL the proof fails at the gated
  macro clock pins (run eq20-01).
- The exact cancel-wait check needs a probe of the tracker's queue writes,
  so it runs on the RTL only (`make bench-entry`); the sign-off bench and
  the gate-level runs keep the port-only bound.
- The order of a tracker restart against acknowledgments of the same flow
  still queued is free in the scoreboard, and no run yet meets it.
- The duplicate-heavy link use clears its goal by 14 words (864 against
  850 per link per 1,000 cycles), and the throughput goal by 3 permille
  (998 against 995).
- Three top mutants in control logic stand with written reasons
  (Jacinth-MLS Verification, section 7.3: the March read return, the
  count entering TEST, the address phase in every state).
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The Murphi model of the crossbar was checked at buffers of 2 with a
  look-ahead of 1; a look-ahead of 2 did not finish in 200 s.
- `make release-function` took about two hours in rel24-02, most of it the
  simulator's builds of the seven identity mutants (about 14 minutes each,
  three at a time), so `make signoff` waits for it after the sign-off and
  the own checks (130 min 38 s in all).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the slice's
flow through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, proves that netlist
equal to the RTL, holds the placed design to the floorplan and scan targets,
writes the slice's views, and runs the sign-off command's bench, coverage
and mutant checks at both levels and its early checks of both levels'
constraints. The steps run in two lanes of four threads, the top's function
checks in one and the slice's steps in the other, each step into its own
log under `build/ci/`. The logs are printed in order at the end, followed
by each step's verdict and time. A whole `.ci/run` on a clean clone of `eedb127` (later commits change
documents and run records only) with an empty HOME passed 6 of 6 steps in
17 min 18 s (run ci-time-24), while the release run rel24-01 shared the
machine, against the limit of 180 min. The steps took the times in the
following table.

| Step | Lane | Time |
|---|---|---|
| `ci-flow` | slice | 65 s |
| `abstract-slice` | slice | 66 s |
| `ci-function-top` | top | 1,037 s |
| `ci-early-slice` | slice | 145 s |
| `ci-early-top` | slice | 128 s |
| `ci-function-slice` | slice | 505 s |

`make release-function` runs the checks that CI leaves out: the Murphi
models, the replay of two bench runs through the Python reference model,
the bench with each cancel held from its entry edge and its bad inputs, and
the 2.4 identity mutants. Every step runs, and the target fails if any step
fails. `make signoff` starts it beside the layout and waits for it at its
end, so every release run holds them.

Other targets: `make all` builds both levels to GDS and gathers the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, resolved constraints for
every mode and corner) under `build/handoff/`; `make signoff` rebuilds every
level from a clean checkout and runs the sign-off command and the project's
own checks (`make checks`) and `make release-function`; `make model` runs
the Murphi models; `make bench`, `make model-check` and `make classify` run
the testbench alone; `make identity-mutants` runs the identity mutants;
`make hand-mutants` runs the hand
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
