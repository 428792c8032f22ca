# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release run rel-02 (rel-03 builds the same layout): four slices stacked on the west, the top's column on the east">

## Targets and results

Release 1.0 is commit `b192f75`, tagged `v1.0`. The figures below come
from its release run `rel-03`: one `make signoff` from a clean clone of
that commit, which rebuilt both levels to GDS and gave SIGNOFF PASS at both
levels with every figure equal to the recorded whole runs `signoff-slice-05`
and `signoff-top-09`, and the same figures as the earlier release run
`rel-02` on `e1cfcdf` (`runs/release-1.0.rst`, `runs/signoff.csv`,
`runs/runs.csv`). The RTL is frozen at `4c9bef6`. Slack is at SS with 5%
OCV unless stated; the SRAM views are typical only, so SRAM paths are
estimates.

| Target | Limit | mls_slice | jacinth_mls | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | rel-02, rel-03 |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +56.4 ps | +52.9 ps | rel-02, rel-03 |
| Hold slack, every mode and corner | >= 0 | +7.6 ps | +7.9 ps | rel-02, rel-03 |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | rel-02, rel-03 |
| Throughput, acceptance run | >= 995 permille | 997 | 997 | bench `workload`, rel-03 |
| Latency, west to east | <= 11 cycles | 11 | 11 | bench `workload`, rel-03 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | bench `workload`, rel-03 |
| Power, sustained duplicate-heavy run, SS | | 16.19 mW | 97.67 mW with the slices | rel-02, rel-03 |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.40% | 1.31% VDD, 1.38% VSS | rel-02, rel-03 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,517 | 25,612 | rel-02, rel-03 |
| Logic cells, all levels (earlier estimate about 104,000) | | 4 x 14,510 | 83,599 | rel-02, rel-03 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | rel-02, rel-03 |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | rel-02, rel-03 |

## Status

Closed:

- Release 1.0: one clean `make signoff` gave SIGNOFF PASS at both
  levels with the die-area goals and the duplicate-heavy power workload,
  and all 11 own checks passed on the final netlists (`rel-03` on the
  tagged commit, 1 h 0 min; `rel-02`, 59 min, before it). The first attempt
  (`rel-01`) failed one own check, the top's timing view against the flat
  top (6.4 ps against 5 ps); each clock port now drives one buffer at its
  pin, and the views agree within 2.7 ps (design review T2).
- The top's grid was strengthened at the banks and beside the macros' east
  edges (`runs/ir-top.rst`); IR summed over both levels is 2.14% VDD and
  2.23% VSS at 1.25 times the workload, against 3%. A func hold ECO on the
  routed top is a scripted stage of the layout.
- BIST with a planted fault in each of the 12 macros, on RTL and in the
  gate-level runs of the final netlists (`runs/bist-handoff.rst`); mutant
  22 and the policy branch are answered (`doc/verification.rst`).
- The top's LEF and Liberty views (`runs/views-top.rst`) and resolved
  constraints per mode and corner (`runs/handoff-sdc.rst`) are built by
  `make all`; the scan protocol (`doc/scan.rst`) and integration notes are
  written from the routed netlists.
- CI (`.ci/run`) takes 1,062 s on a clean clone at its default 8 jobs
  (`runs/ci-flow.rst`, ci-time-01).

Open:

- In the sustained duplicate-heavy run the links carry a word in 650 of
  1,000 cycles, because the four slices pick the same best link.
- The throughput goal passes with 2 permille to spare (997 against 995).
- The BIST signature cannot see an address-decoder fault; the per-macro
  fail bits do.
- Three top mutants in control logic stand with written reasons.
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The flat top's worst setup (+27.3 ps) and hold (+5.7 ps) are port paths
  whose budgets count from a mean arrival that includes the slices'
  registers; their difference from the top's sign-off figures was not
  measured.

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
