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

The figures below come from the whole sign-off runs `signoff-slice-03` and
`signoff-top-03` and the partial run `signoff-top-04` (see `runs/`), made on
the layouts rebuilt from commit `COMMIT_FIGURES`. Slack is at SS with 5% OCV
unless stated.

| Target | Limit | mls_slice | jacinth_mls | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | TOP_VERDICT | signoff-slice-03, signoff-top-04 |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +56.4 ps | +55.0 ps | signoff-slice-03, signoff-top-03 |
| Hold slack, every mode, FF | >= 0 | +7.6 ps | TOP_HOLD | signoff-slice-03, signoff-top-04 |
| Throughput | >= 995 permille | 997 | 997 | bench `workload` |
| Latency, west to east | <= 11 cycles | 11 | 11 | bench `workload` |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | bench `workload` |
| Static IR drop at 1.25 x workload | 0.6% slice, 1.8% top | 0.40% | TOP_IR | signoff-slice-03, signoff-top-04 |
| Cells (synthesized, own logic) | 44,000 / 32,000 | 14,517 | 25,612 | signoff-slice-03, signoff-top-03 |
| Cells placed, all levels | about 104,000 planned | 19,463 each | 83,599 | signoff-top-03 |
| Partition utilization | 54% at floorplan | 54.0% (60.9% routed) | | floorplan, signoff-slice-03 |
| Top outline | about 1.5 tall to 1 wide | 127.0 x 58.3 um | 185.8 x 276.8 um (1.49) | signoff-top-03 |
| SLVT share | <= 28% | 4.4% | 7.6% | make checks |
| Scan chains, longest against mean | <= 110% | 6 chains, 100.1% | 8 chains, 100% | make checks |
| Line and branch coverage | >= 90% | 100%, 99.4% | 100%, 99.8% | signoff-slice-03, signoff-top-03 |
| Mutants caught, all and control | 26/30, 14/20 | 29/30, 20/20 | 28/30, 17/20 | signoff-slice-03, signoff-top-03 |
| Power, sustained workload, SS | | 15.3 mW | 91.9 mW with the slices | signoff-slice-03, signoff-top-03 |

## Status

Closed:

- `mls_slice` is signed off: one whole run gave SIGNOFF PASS (27 checks).
- Both levels reach GDS with no router or DRC marker, LVS clean, equivalence
  proved, crossings, structure, bench on RTL and netlists, coverage and
  mutants passing.
- The project's own checks of scan (flush of every chain at both levels and
  through the whole block), the four-state reset simulation, chain balance,
  utilization, SLVT share, clock skew at the port registers and the outline
  pass on the final netlists; `doc/checks.rst` describes each.

Open:

OPEN_ITEMS

RTL freeze is declared at commit `COMMIT_FREEZE`. Later RTL changes need the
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
