# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls: four slices stacked on the west, the top's column on the east">

## Targets and results

The figures below come from the whole sign-off runs `signoff-slice-05` and
`signoff-top-09` (recorded in `runs/signoff.csv` and `runs/runs.csv`), made
on both levels built by `make all` at commits `5a3a2c4` (slice) and
`1ec39b8` (top, with the clock port buffers), with the RTL frozen at
`4c9bef6`. Slack is at SS with 5% OCV unless stated; the SRAM views are
typical only, so SRAM paths are estimates.

| Target | Limit | mls_slice | jacinth_mls | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | signoff-slice-05, signoff-top-09 |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +56.4 ps | +52.9 ps | signoff-slice-05, signoff-top-09 |
| Hold slack, every mode and corner | >= 0 | +7.6 ps | +7.9 ps | signoff-slice-05, signoff-top-09 |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | signoff-slice-05, signoff-top-09 |
| Throughput, acceptance run | >= 995 permille | 997 | 997 | bench `workload` |
| Latency, west to east | <= 11 cycles | 11 | 11 | bench `workload` |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | bench `workload` |
| Power, sustained duplicate-heavy run, SS | | 16.19 mW | 97.67 mW with the slices | signoff-slice-05, signoff-top-09 |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.40% | 1.31% VDD, 1.38% VSS | signoff-slice-05, signoff-top-09 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,517 | 25,612 | signoff-slice-05, signoff-top-09 |
| Logic cells, all levels (earlier estimate about 104,000) | | 4 x 14,510 | 83,599 | signoff-top-09 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | signoff-slice-05, signoff-top-09 |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | signoff-slice-05, signoff-top-09 |

## Status

Closed:

- Both levels are signed off in whole runs with the die-area goals and the
  duplicate-heavy power workload (`signoff-slice-05`, `signoff-top-09`).
  The top's grid was strengthened at the banks and beside the macros' east
  edges (run record `runs/ir-top.rst`), and a func hold ECO on the routed
  top is a scripted stage of the layout.
- BIST with a planted fault in each of the 12 macros, on RTL and in the
  gate-level runs of the final netlists (`runs/bist-handoff.rst`); mutant
  22 and the policy branch are answered (`doc/verification.rst`).
- The top's LEF and Liberty views (`runs/views-top.rst`) and resolved
  constraints per mode and corner (`runs/handoff-sdc.rst`) are built by
  `make all`; the scan protocol (`doc/scan.rst`) and integration notes are
  written from the routed netlists.

Open:

- The release run, one `make signoff` from a clean checkout of this
  commit, is the release's last step: the commit it passes on is tagged
  `v1.0`, and its record `runs/release-1.0.rst` follows the tag
  (`doc/release.rst`). Until then the figures above are the whole runs'.
- CI was not timed on an idle machine at its default job count; the last
  landed CI run took 939 s.
- The own checks (`make checks CHECK_STAGE=final`) were not rerun on the
  layouts of `signoff-top-09`.
- In the sustained duplicate-heavy run the links carry a word in 650 of
  1,000 cycles, because the four slices pick the same best link.
- The throughput goal passes with 2 permille to spare (997 against 995).
- The BIST signature cannot see an address-decoder fault; the per-macro
  fail bits do.
- Three top mutants in control logic stand with written reasons.

RTL freeze is declared at commit `4c9bef6`. Later RTL changes need the
review of `doc/design_review.rst` and an ECO as the requirements describe.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the slice's
flow through placement and fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply, proves that netlist
equal to the RTL, holds the placed design to the floorplan and scan targets,
writes the slice's views, runs the sign-off command's bench, coverage and
mutant checks at both levels and its early checks of both levels'
constraints, and replays two bench runs through the Python reference model.

Other targets: `make all` builds both levels to GDS and gathers the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, constraints) under `build/handoff/`;
`make signoff` rebuilds every level from a clean checkout and runs the
sign-off command and the project's own checks (`make checks`); `make model`
runs the Murphi protocol models; `make bench` and `make model-check` run the
testbench alone.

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
