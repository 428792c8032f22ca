# Jacinth-MLS

Jacinth-MLS is the multi-link steering engine of a Wi-Fi 7 access-point SoC.
It decides which of four affiliated links carries each MPDU that the queue
manager releases, or sends critical flows in duplicate on the two best links
and cancels the second copy when the first is acknowledged. It is built in
ASAP7 at 900 MHz as a top level `jacinth_mls` holding four placements of the
hardened slice partition `mls_slice`, with 12 SRAM macros, full scan, March
memory BIST and an IEEE 1149.1 TAP.

<img src="runs/jacinth_mls.png" width="240" alt="Routed jacinth_mls of release 2.5 (layout25-08, which the release run rel25-02 rebuilds): four slices stacked on the west, the top's column on the east"> <img src="runs/power-jacinth_mls.png" width="240" alt="Power density of jacinth_mls in release 2.2 on the duplicate-heavy run at SS (rel22-01), 0 to 0.016 mW/um2; the SRAM macros are the brightest areas">

## Releases

| Release | Commit | What it is | Release run | Reproduce |
|---|---|---|---|---|
| 2.5 | `c5ba0d7` | 2.4 with the duplicate tracker mended: a failed duplicate copy moves its flow's window, so cancels and LATE_COUNT hold while a flow's duplicates fail; the top laid out anew, with its slices' clocks set on the routed top by a chain ECO; the slice 2.4's byte for byte; ID 0x4A4D0205, IDCODE 0x64A4D001 | `rel25-02`, `rel25-03` | `git checkout 6aa1bae && make signoff` |
| 2.4 | `4ce41b8` | 2.3 with four function defects mended in the RTL (AHB-Lite response around a fabric reset, tracker restart after untracked sequence numbers, BIST abort, shift hold into the bridge's synchronizers), both levels laid out anew; ID 0x4A4D0204, IDCODE 0x54A4D001 | `rel24-02` | `make packages && git checkout 4ce41b8 && make signoff` |
| 2.3 | `2debba4` | the top of 2.2 on new base layers, each slice's clock hung from SS and FF arrivals so that the flat top meets hold at FF; ID 0x4A4D0203, IDCODE 0x44A4D001 | `rel23-01` | `make packages && git checkout 2debba4 && make signoff` |
| 2.2 | `c127313` | power recovery of 2.0 on new base layers: a clock gate in front of each SRAM macro; ID 0x4A4D0202, IDCODE 0x34A4D001 | `rel22-01` | `git checkout c127313 && make signoff` |
| 2.1 | `ded3b41` | 2.0 with a metal-only ECO of the routed top: ID reads 0x4A4D0201 and IDCODE 0x24A4D001 | `rel21-01` | `git checkout ded3b41 && make signoff-21` |
| 2.0 | `4558421` | a crossbar that serves each link on its own, both levels rebuilt from RTL; RTL frozen at `52e482b` | `rel20-01` | `git checkout 4558421 && make signoff` |
| 1.1 | `7bce5f2` | 1.0 with a functional ECO of the slice: ties of the link ranking follow the descriptor's tie order | `rel11-01` | `git checkout 7bce5f2 && make signoff-eco` |
| 1.0 | `b192f75` | first sign-off; RTL frozen at `4c9bef6` | `rel-03` | `git checkout b192f75 && make signoff` |

Commit `6aa1bae` holds 2.5's design files unchanged, and its `make signoff`
installs the Debian packages that the run uses before it starts; the release
run rel25-03 in a clean clone of it, on a machine without rumur, rebuilt both
levels byte for byte. The `make signoff` of 2.3 and 2.4 at their own
commits runs the protocol models too, so their rows start with `make
packages` on main, which installs rumur.

`make signoff` on main builds release 2.5 from RTL and runs its sign-off. Files of
earlier releases that the 2.5 layout no longer needs stay in the tree,
outside the build and CI, and run at their release's commit: the 2.4
identity mutants (`bench/2.4/mutants/`; `make identity-mutants` at
`4ce41b8`), the 2.3 bench patch, its check and its bad patches
(`bench/2.3/`, `scripts/check_bench_build.py`, `tests/cases/bench/`; `make
check-bench` and `make bench-cases` at `2debba4`), the 2.1 metal ECO
(`eco/2.1/`, `flow/common/eco_metal.tcl`, `flow/common/eco_spares.py`;
`make signoff-21` at `ded3b41`) and the 1.1 functional ECO (`make
signoff-eco` at `7bce5f2`). Main keeps the functional-ECO rules that
serve any later ECO (`make eco` with `ECO_PATCH` and `ECO_REGISTERS`).

### RTL and layout of 2.5

The RTL is 2.4's with one repair of the top (`runs/release-2.5.rst` has the
cause and the test): every feedback word of a duplicate copy reaches its
slice's tracker bank, and a failed copy moves the flow's window ahead as an
acknowledgment does, without resolving its number, queuing a cancel or
counting in LATE_COUNT (Jacinth-MLS Interface, section 4.6). The test
`tracker_fail_wrap` fails on 2.4's RTL and passes on 2.5's. The slice's
RTL is 2.4's. 2.4's repairs of 2.3 (AHB-Lite response around a fabric
reset, the tracker restart of the slice's duplicate flags, the BIST abort,
the scan protocol's bridge synchronizers) are in `runs/release-2.4.rst`.

The identity is ID 0x4A4D0205 and IDCODE 0x64A4D001 (`rtl/mls_pkg.sv`). The
testbench `tb/` is the project's own again and expects that identity; the
simulation models `sim/` and the limits stay locked.

The top is laid out anew from that RTL. On the routed top a chain ECO sets
two or three delay buffers just ahead of each slice's clock-pin buffer,
judged against the routed top's own registers at SS and FF, and the clock
ECO then resizes the chain's buffers, so that every slice's registers
stand within 12 ps of the top's own at both corners (Jacinth-MLS Clock
Trees, section 2.2; `flow/jacinth_mls/eco_chain.tcl`). The first release
run of 2.5, rel25-01 at `94a2f0a`, failed that own check and is kept in the
run record.

## Targets and results

The 2.5 figures come from the release run `rel25-02` (`runs/release-2.5.rst`,
one `make signoff` in a clean clone of `c5ba0d7` beside the locked limits,
which exited with status 0 in 3 h 7 min 55 s) and from `rel25-03`, the same
in a clean clone of `6aa1bae` on a machine without rumur (status 0 in
3 h 3 min 14 s), which rebuilt both layouts byte for byte and gave the same
figures, beside the first release run of
2.5, `rel25-01` at `94a2f0a`, whose top the chain ECO replaced, and the 2.4
figures from `rel24-02`. The slice's layout is 2.4's byte for byte in every
2.5 run, so its column serves all three. Earlier figures are in the
release records under `runs/`. Slack is at SS with 5% OCV unless stated;
the SRAM views are typical only, so SRAM paths are estimates. A target
that 2.5 misses is marked **missed**.

| Target | Limit | mls_slice 2.5 and 2.4 | jacinth_mls 2.5 (rel25-02, rel25-03) | jacinth_mls 2.5, first layout (rel25-01) | jacinth_mls 2.4 |
|---|---|---|---|---|---|
| `make signoff` | exit status 0 | 0 (both levels in one run) | 0 | not 0: `check-arrivals` failed; run stopped | 0 |
| Sign-off verdict | SIGNOFF PASS | PASS (29 checks, lock and record compared) | PASS (30 checks, lock, record and goals compared) | PASS (30) | PASS (30) |
| Slice utilization (requirements) | 54% | **missed**: 56.3% of the kept outline, 62.7% placed | .. | .. | .. |
| Flat top, every port, 4 modes, SS and FF | >= 0 | .. | setup +13.9 ps (`st0_valid`), hold +9.6 ps (`rst_core_n`); output ports at FF at least +23.1 ps (`ahb_hresp`) | +10.5 ps, +4.3 ps; +23.1 ps | +45.3 ps, +9.6 ps; +17.6 ps |
| Slices' mean clk_core arrival less the top's, SS and FF | within 12 ps | .. | +0.0 ps, -7.0 ps; every slice within -3.2 to +3.7 ps at SS and -10.3 to -4.1 ps at FF | **missed**: +8.1 ps, -13.0 ps (`u_slice2` +13.9 ps at SS, `u_slice3` -15.3 ps at FF) | +2.6 ps, +1.8 ps |
| Power, sustained duplicate-heavy run, SS (goal) | 15.29 / 94.60 mW | 14.60 mW (2.4: 14.62 mW) | 92.82 mW with the slices | 92.78 mW | 91.35 mW |
| Static IR drop at that workload (shares of 3%) | 0.6% slice, 1.8% top | 0.32% | 1.53% VDD, 1.32% VSS; 2.31%, 2.05% summed at 1.25x | 1.53%, 1.29%; 2.31%, 2.01% | 1.36%, 1.38%; 2.10%, 2.13% |
| Identity: ID, IDCODE | | .. | 0x4A4D0205, 0x64A4D001 | 0x4A4D0205, 0x64A4D001 | 0x4A4D0204, 0x54A4D001 |
| Setup slack, every mode, SS | >= 0 | +45.5 ps | +14.4 ps | +16.0 ps | +78.9 ps |
| Hold slack, every mode and corner | >= 0 | +9.7 ps | +9.3 ps | +9.3 ps | +9.4 ps |
| Die area (goal) | 7,408 / 51,410 um2 | 7,407 | 51,409 | 51,409 | 51,409 |
| `dup_heavy` words per link per 1,000 cycles (goal) | >= 850 | 862 (2.4: 864) | 862 | 862 | 864 |
| `dup_heavy` acceptance, share of 1000 / (1 + d + c) (goal) | >= 85% | 89.2% (535 of 600; 2.4: 537) | 89.2% | 89.2% | 89.5% |
| Throughput, acceptance run `workload` | >= 995 permille | 998 | 998 | 998 | 998 |
| Latency, west to east | <= 11 cycles | 11 | 11 | 11 | 11 |
| Backlog seen by every slice | <= 6 cycles | 5 | 5 | 5 | 5 |
| Cells synthesized, own logic (planned 22,000 / 16,000) | 44,000 / 32,000 | 15,424 | 31,666 | 31,666 | 31,895 |
| Cell area | | 3,514.1 um2 | 8,572.4 um2 | 8,577.7 um2 | 8,185.0 um2 |
| SLVT share of the cells | <= 28% | 3.9% | 12.1% | 12.1% | 11.6% |
| Scan flops on chains, chains | every scan flop | 5,239 on 6 chains of 873 or 874 | 30,272 with the slices' on 8 chains of 3,783 to 3,785 | the same | 30,252 on 8 |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 26/30, 14/20 | 30/30, 20/20 | 30/30, 17/20 | 30/30, 17/20 | 30/30, 17/20 |
| BIST and TAP on the final netlists, fault-free and one planted fault per macro | pass | pass (gatesim) | pass, 24 of 24 gatesim items, with the 2.5 identity | pass | pass |
| Identity mutants | all caught | | 7 of 7 caught (`bench/2.5/mutants/`) | not reached (run stopped) | 7 of 7 (2.4) |
| Own checks (`make checks`) | all pass, pending list kept | | 12 of 12; the pending list is empty | **missed**: 11 of 12, `check-arrivals` failed (listed) | 12 of 12 |

The slice's layout is 2.4's byte for byte, so its timing, area and
utilization are 2.4's; its power moved by 0.02 mW because the top's
tracker changes the duplicate-heavy run's activity. The duplicate-heavy
figures are 2 words below 2.4's because failed copies now take bank
reads, so later acknowledgments cancel later; they meet Specification
4.4's goals, and over six bench seeds the mean acceptance is unchanged
(538.2 against 2.4's 538.3, run tb25-01). The power goals are the sign-off
configurations' `[[goal]]` on `power_mw`, 10% below `rel20-01`.

## Status

The figures below come from commit `c5ba0d7` and its release run rel25-02,
which rel25-03 at `6aa1bae` repeated byte for byte, unless another run is
named.

Closed:

- Release 2.5 is signed off: one `make signoff` in a clean clone of
  `c5ba0d7` exited with status 0 (rel25-02). Both levels reached SIGNOFF
  PASS with the lock, the record and the goals compared, all 12 own checks
  passed with the pending list empty, and `make release-function` ran to
  its end, the 2.5 identity mutants included.
- `make signoff` installs the Debian packages that it uses (make, python3,
  patch and rumur) before it starts, and stops there where one can't be
  installed. One `make signoff` in a clean clone of `6aa1bae` on a machine
  without rumur installed it and exited with status 0 in 3 h 3 min 14 s
  (rel25-03), both levels byte for byte those of rel25-02.
- The slices' clk_core registers stand within 12 ps of the top's own at
  SS and FF (`check-arrivals`: the slices +0.0 ps and -7.0 ps, every slice
  within -3.2 to +3.7 ps at SS and -10.3 to -4.1 ps at FF). The top's
  slice clocks are set on the routed top by the chain ECO and the clock ECO
  (Jacinth-MLS Clock Trees, section 2.2), which route no net of the top's
  own tree again.
- The flat top meets setup and hold at every port in every mode at SS and
  FF (worst setup +13.9 ps, hold +9.6 ps; every output port at least
  +23.1 ps at FF).
- The tracker repair of 2.5 (`runs/release-2.5.rst`): a flow's tracker word
  follows its duplicates when their copies fail, so cancels and LATE_COUNT
  hold where a flow's duplicates fail (Jacinth-MLS Interface, section 4.6).
  `tracker_fail_wrap` fails on 2.4's RTL and passes on 2.5's; the
  scoreboard, the Python reference model and the Murphi tracker model
  follow the rule (`murphi/traces/tracker_nofailed.txt` without it).
- The duplicate-heavy figures (862 words per link, 89.2% of the bound)
  meet Specification 4.4's goals of 850 and 85%.
- Interface 7.2, Integration Notes 3 and Specification 4.4 state the
  design as it is (the BIST drain waits for a configuration access, the
  `ahb_hready` edge in the fabric reset after power-up or a scan test, the
  duplicate-heavy figures of this release).
- The 2.4 repairs stand: AHB-Lite response around a fabric reset, the
  tracker restart, the BIST abort and the scan protocol's bridge
  synchronizers (`runs/release-2.4.rst`).

Open:

- The slice misses the requirements' 54% utilization. Its netlist fills
  the kept outline of release 1.0 to 56.3% (62.7% placed), and the layout
  check's bounds (53 to 60%, at most 64% placed) do not hold it to 54%
  (Jacinth-MLS Floorplan and Scan Plan, sections 1 and 9). No new outline
  was made.
- The top's setup slack is +14.4 ps (2.4: +78.9 ps), on an input path from
  `st0_valid`; the cause in the 2.5 layout was not traced.
- `u_slice2` stands -10.3 ps against the top's registers at FF, 1.7 ps
  inside the budget: the ECOs judge on the flow's extraction, which reads
  the slices 3 to 4 ps later at FF than the sign-off's parasitics do.
- The flat port slacks fall short of the top's own sign-off on the
  outputs, by up to 30 ps at FF and 53 ps at SS (`ahb_hresp` in shift and
  capture): the flat session's reference register shares less of the tree with
  the output registers than the top's own reference does, so those paths
  earn less clock reconvergence credit. Every output port is at least
  +23.1 ps flat at FF.
- The test `tracker_fail_wrap` runs in the top's bench only; the slice's
  sign-off bench lists its own runs without it, and the slice is 2.4's.
- The 2.x netlists are proved equal to their own RTL (the sign-off's
  `equiv`), not to 2.0's: against 2.0's RTL the proof fails at the gated
  macro clock pins (run eq20-01).
- The exact cancel-wait check needs a probe of the tracker's queue writes,
  so it runs on the RTL only (`make bench-entry`); the sign-off bench and
  the gate-level runs keep the port-only bound.
- The order of a tracker restart against acknowledgments of the same flow
  still queued is free in the scoreboard, and no run yet meets it.
- Three top mutants in control logic stand with written reasons
  (Jacinth-MLS Verification, section 7.3: the March read return, the
  count entering TEST, the address phase in every state).
- The SRAM timing views are typical only, so SRAM path figures are
  estimates.
- The Murphi model of the crossbar was checked at buffers of 2 with a
  look-ahead of 1; a look-ahead of 2 did not finish in 200 s.
- `make release-function` takes about three hours beside the layouts and
  the sign-off (3 h 3 min in rel25-03), most of it the simulator's builds of
  the bad crossbars (51 min) and the seven identity mutants (76 min), so
  `make signoff` waits for it after the sign-off and the own checks.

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
by each step's verdict and time. A whole `.ci/run` on a clean clone of
`6aa1bae` (later commits change documents and run records only) with an
empty HOME passed 6 of 6 steps in 19 min 35 s (run ci-time-25c), at the
lowest priority while the release run rel25-03 shared the machine, against
the limit of 180 min. The steps took the times in the
following table.

| Step | Lane | Time |
|---|---|---|
| `ci-flow` | slice | 52 s |
| `abstract-slice` | slice | 64 s |
| `ci-function-top` | top | 1,174 s |
| `ci-early-slice` | slice | 210 s |
| `ci-early-top` | slice | 145 s |
| `ci-function-slice` | slice | 639 s |

`make release-function` runs the checks that CI leaves out: the Murphi
models, the replay of two bench runs through the Python reference model,
the bench with each cancel held from its entry edge and its bad inputs, and
the 2.5 identity mutants. Every step runs, and the target fails if any step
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
ASAP7 kit. The Debian packages that the targets use beyond the machine's
EDA image are installed by `scripts/install_packages.sh`, which `make
signoff` and `make packages` run first (make, python3, patch and rumur) and
`.ci/run` runs for CI's own (all but rumur, which only the protocol models
use). Where a package can't be installed, `make signoff` stops at that first
step. `build/` holds every generated file and is not committed.

## Documents

The specification is `doc/specification.rst`, with `doc/interface.rst` for
what is seen at the ports and registers and `doc/partition.rst` for the
slice's boundary. The other documents cover the top's microarchitecture,
test access, constraints, floorplan, clocking, scan protocol, protocol
models, verification plan, own checks, review findings and integration.
