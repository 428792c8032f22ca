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

The figures below come from the whole sign-off runs `signoff-slice-04` and
`signoff-top-06` (see `runs/signoff-final.rst` and the excerpts beside it),
made on both levels rebuilt from the RTL frozen at commit `4c9bef6` with the
flow, constraints and sign-off configuration of commit `49b1967`. Slack is
at SS with 5% OCV unless stated; the SRAM views are typical only, so SRAM
paths are estimates.

| Target | Limit | mls_slice | jacinth_mls | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) | signoff-slice-04, signoff-top-06 |
| Setup slack, func/capture/bist (1.111 ns) | >= 0 | +56.4 ps | +55.0 ps | signoff-slice-04, signoff-top-06 |
| Hold slack, every mode and corner | >= 0 | +7.6 ps | +4.2 ps | signoff-slice-04, signoff-top-06 |
| Throughput | >= 995 permille | 997 | 997 | bench `workload` |
| Latency, west to east | <= 11 cycles | 11 | 11 | bench `workload` |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | bench `workload` |
| Static IR drop at the workload (shares of 3% at 1.25 x) | 0.6% slice, 1.8% top | 0.40% | 1.73% | signoff-slice-04, signoff-top-06 |
| Static IR drop, levels summed, at 1.25 x workload | 3% | | 2.66% | make check-ir |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 14,517 | 25,612 | signoff-slice-04, signoff-top-06 |
| Cells placed, all levels | about 104,000 planned | 19,463 each | 83,599 | signoff-top-06 |
| Partition utilization | 54% at floorplan | 54.0% (60.9% routed) | | place-slice-02, signoff-slice-04 |
| Outline | top about 1.5 tall to 1 wide | 127.0 x 58.3 um | 185.8 x 276.8 um (1.49) | signoff-slice-04, signoff-top-06 |
| SLVT share | <= 28% | 4.1% | 9.6% | make check-vt |
| Scan chains, longest against mean | <= 110% | 6 chains, 100.1% | 8 chains of 3,691, 100.0% | make check-chains |
| Line and branch coverage | >= 90% | 100%, 99.4% | 100%, 99.8% | signoff-slice-04, signoff-top-06 |
| Mutants caught, all and control | 26/30, 14/20 | 29/30, 20/20 | 28/30, 17/20 | signoff-slice-04, signoff-top-06 |
| Power, sustained workload, SS | | 15.3 mW | 91.9 mW with the slices | signoff-slice-04, signoff-top-06 |

## Status

Closed:

- Both levels are signed off: one whole sign-off run at each level gave
  SIGNOFF PASS (`signoff-slice-04`, `signoff-top-06`), with no item pending.
  Both reach GDS with no router or DRC marker, LVS, equivalence with the
  synthesized netlist and the RTL, crossings, structure, timing in every
  mode at SS, TT and FF, IR, the bench on RTL and netlists (BIST and a TAP
  session included), coverage and mutants.
- The project's own checks of scan (flush of every chain at both levels and
  through the whole block), the four-state reset simulation, chain balance,
  utilization, SLVT share, flat timing across the hierarchy, clock skew at
  the port registers, the outline and the IR drop summed over the levels
  pass on the final netlists; `doc/checks.rst` describes each.

Open:

- The top's drop is 1.73% against its 1.8% share, so little margin is left
  for a heavier workload.
- One mutant survivor at the top (a crossbar source for free links 0 and 1
  that treats slice 1 as granted) has no answering test yet; four others
  stand with the reasons given in `doc/verification.rst`.
- One branch is not reached (a policy read returning the posted write's word
  of the same flow) and is not excluded.
- The throughput goal passes with 2 permille to spare (997 against 995).
  Four links take one word per cycle between them, so the workload drops 75%
  of its descriptors to keep output capacity out of the figure.
- The slice is 14,517 cells against a plan of 22,000 with the window at its
  largest allowed depth (40), and the top's own logic 25,612 against 16,000;
  all levels place 83,599 cells against about 104,000.
- `make signoff` was not run end to end in one invocation; its stages
  (`make all`, both whole sign-off runs, `make checks`) were run one by one.
  The scripted hold ECO stage (`make eco-top`) was not needed by the final
  layout, and its one trial was discarded.
- The Murphi models (`make model`) run outside CI.
- The hand-off has the slice's LEF and Liberty views but not yet the top's
  own; the SoC can time the block flat from the netlists and parasitics.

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
