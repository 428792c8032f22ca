run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-01,mls_slice,synthesis,,,,,,3247.1,12682,FWD_DEPTH=32; clock-only SDC; area includes both macros (1031.96)
synth-01,jacinth_mls,synthesis,,,,,,7273.7,25880,slices as boxes; clock-only SDC; area includes four macros (2751.88)
synth-02,mls_slice,synthesis,2,,,,,3581.5,14569,FWD_DEPTH=40; flow SDC; slack by the synthesis estimate
synth-02,jacinth_mls,synthesis,-149,,,,,7305.2,25907,flow SDC; clk_fabric missed on test_mode to ahb_hreadyout (port to port)
synth-03,mls_slice,synthesis,1,,,,,3578.6,14519,FWD_DEPTH=40; RTL of 03:57
synth-03,jacinth_mls,synthesis,-79,,,,,7304.6,26072,constraints of 04:14; latest path out1_ready into the crossbar FIFO flags
place-slice-01,mls_slice,detailed placement,54.2,0.0,-10.6,0.0990,,3033.8,15883,ideal clocks; utilization 56.1%; SLVT 6.3%; 4982 scan flops in 6 chains
place-slice-02,mls_slice,detailed placement,50.2,0.0,-10.6,,,3030.1,15846,core one row inside the die edges; 127.008 x 58.32 um; utilization 56.2%; SLVT 5.8%
place-top-01,jacinth_mls,detailed placement,-352.0,-406.0,10.8,,,6239.0,35708,slice abstract of place-slice-01; top flops ahead of the partition chains
place-top-02,jacinth_mls,detailed placement,-434.4,-1586.4,10.7,,,6258.7,36052,top flops behind the partitions; port-path repair buffers left in the chains
place-top-03,jacinth_mls,detailed placement,-340.9,-458.0,10.7,,,6253.0,36112,repair buffers removed at stitching; worst path test_mode to ahb_hreadyout
place-top-04,jacinth_mls,detailed placement,17.6,0.0,11.0,,,6261.2,36351,constraints of 04:14 (test_mode on clk_fabric); worst out2_ready into the crossbar FIFO flags; SLVT 3.7%
ci-01,mls_slice,global placement,,,,,,,,first CI checks: 12 lockup supply pins unconnected; grid check failed on unlegalized cells
ci-02,mls_slice,detailed placement,,,,,,,,CI passes in 36 s: checks clean; equivalence exit 0 in 9 s; 23 layout rules pass
route-slice-01,mls_slice,detailed route,,,,,,,,stopped: DRT-0073 6 west M6 pins with no access beside the ends of M6 straps
route-slice-02,mls_slice,detailed route,33.6,0.0,9.9,4,324,,,pins kept off strap rows; M1/M2 rails 10 nm from the policy macro; packed south test pins (EOL on M4)
route-slice-03,mls_slice,detailed route,34.5,0.0,9.9,,55,,,row halo 0.05 um and wider macro gap; M4 pins at the cost macro edge shut in by M5 strap vias
route-slice-04,mls_slice,final,50.3,0.0,8.5,0,0,3465.9,19742,M5 straps offset 2.0 um; sign-off slice-01 whole: IR VSS 0.669% of 0.6; 6 scan_out without port buffer
route-slice-05,mls_slice,final,72.1,0.0,7.4,0,0,,,M5 pitch 4.32 um and scan_out port buffers; sign-off slice-02 (slack electrical ir routing): IR 0.401%; only stale pending rows fail
route-top-01,jacinth_mls,global route,-413.1,,,590,,,,slice insertion delay misread (11.5 ps for 179); slices clocked 179 ps late; 11405 hold buffers; stopped
route-top-02,jacinth_mls,final,52.8,0.0,4.7,478,8,,,slices hung at the tree's arrival less 179 ps; M1/M2 rails under the reorder macros' south edges (8 shorts)
route-top-03,jacinth_mls,global route,,,,2737,,,,row halo 0.3 um in y; congestion at the channels' east ends; stopped
route-top-04,jacinth_mls,global route,,,,3507,,,,halo 0 (after the tree +15.7 ps and hold +5.8 ps); macros lifted 0.096 um; slice with 4.32 um M5 pitch; 8434 hold buffers; stopped
route-top-05,jacinth_mls,global route,,,,2232,,,,M6/M7 global-route reserve 0.10 (from 0.25); stopped
route-top-06,jacinth_mls,global route,,,,2248,,,,hold margin 2 ps (from 10); hold repair still at its cap of 8434 buffers; stopped
route-top-07,jacinth_mls,global route,,,,2543,,,,HB delay cells freed for hold: 5992 hold buffers; stopped
route-top-08,jacinth_mls,final,19.3,0.0,,19,8,,,soft blockage over the last 40 um of each channel; 8 spacing markers at the lifted macros' north edges
route-top-09,jacinth_mls,final,35.4,0.0,3.5,6,0,,,row halo 0.05 um in x and y; macros not lifted; routed clean in 2:11 from placement; sign-off top-01 whole
route-top-10,jacinth_mls,final,47.7,0.0,7.6,37,0,,,chains end on clk_core; clk_fabric root delayed by 11 BUFx4 to 353 ps against clk_core's 344 ps; 2:24 from placement
signoff-slice-01,mls_slice,sign-off,50.3,0.0,8.5,,0,3465.9,19742,whole run on route-slice-04: FAIL; 17 min 12 s; 4.1 GB; IR 0.669% of 0.6; scan_out port buffers; bench tests resets pressure r4_policy fail
signoff-slice-02,mls_slice,sign-off,72.1,0.0,7.4,,0,,,slack electrical ir routing on route-slice-05: IR 0.401%; only stale pending rows fail
signoff-top-01,jacinth_mls,sign-off,52.4,,-263.2,,0,7436.5,52950,whole run on route-top-09: FAIL; 53 min 17 s; 8.8 GB; IR 1.52%; hold shift -263 ps; crossings scan_out[7]; structure 136 names; gatesim seed1 r4_policy
signoff-top-02,jacinth_mls,sign-off,,,-38.6,,,,,slack electrical structure crossings on route-top-10: one hold end left (rst_fabric_n synchronizer) in shift and capture
signoff-slice-03,mls_slice,sign-off,56.4,0.0,7.6,,0,3381.9,14517,whole run on the rebuilt slice: SIGNOFF PASS (27 checks); 14 min at -j 10; figures recorded in runs/signoff.csv
signoff-top-03,jacinth_mls,sign-off,55.0,0.0,-14.4,,0,7338.6,25612,whole run on the rebuilt top: FAIL on slack (hold shift -14.4 ps into u_bridge.cfg_addr) and ir (2.20% VDD at reorder bank 3); 20 min at -j 12
signoff-top-04,jacinth_mls,sign-off,55.0,0.0,,,,,,slack ir sdc constrained exceptions after the shift data-pin exceptions and the centred bump array: all pass; IR 1.31% in the analysis log
ci-03,all,ci,,,,,,,,".ci/run on a clean clone with CI_JOBS=3 beside a sign-off run: 7 passed, 0 failed in about 28 min"
signoff-top-05,jacinth_mls,sign-off,55.0,0.0,4.2,,0,7338.6,25612,whole run after the fixes: 28 passed; levels failed because the slice had been rebuilt (same figures) after signoff-slice-03 judged it; IR 1.31% with the slice power left out
signoff-slice-04,mls_slice,sign-off,56.4,0.0,7.6,,0,3381.9,14517,"whole run on the slice as rebuilt at 07:35: SIGNOFF PASS (27 checks), figures equal to signoff-slice-03; 7 min at -j 14"
signoff-top-06,jacinth_mls,sign-off,55.0,0.0,4.2,,0,7338.6,25612,whole run after signoff-slice-04: SIGNOFF PASS (29 checks); IR 1.73% VDD / 1.62% VSS of 1.8; power 91.9 mW with the slices; 16 min at -j 14
ir-01,jacinth_mls,sign-off power and ir,,,,,0,,,bank M5 straps at 2.7 um with VDD over the centre: VDD 1.954% at the root clock buffer beside slice 1 (one-sided M2 feed); bank 1 10.9 -> 9.7 mV
ir-02,jacinth_mls,sign-off power and ir,,,,,0,,,core M5 offset 4.0 um: VDD 1.521% at bank 1; VSS 2.022% at a clock buffer east of bank 2
ir-03,jacinth_mls,detailed route,,,,,6,,,core M5 pitch 2.7 um and M8/M9 2.0 um: 6 router markers at the slices' south pins; dropped
ir-04,jacinth_mls,sign-off power and ir,,,,,0,,,core M5 offset 4.05 um and M8/M9 2.0 um: VDD 1.290% VSS 1.393% at the acceptance workload
ir-05,jacinth_mls,sign-off power and ir,,,,,0,,,ir-04 at the duplicate-heavy workload: 97.53 mW; VDD 1.366% VSS 1.448%; slice 16.19 mW 0.403%
signoff-slice-05,mls_slice,sign-off,56.4,0.0,7.6,,0,3381.9,14517,whole run with the duplicate-heavy power workload: SIGNOFF PASS (28 checks); 16.19 mW; IR 0.403%; mutants 30/30 and 20/20; 6 min 36 s at -j 12
signoff-top-07,jacinth_mls,sign-off,72.1,0.0,-0.03,,0,7485.2,25612,whole run on the new grid: FAIL on slack only (hold at FF -0.031 ps on a scan link in crossbar FIFO 0); IR 1.30% VDD / 1.45% VSS at 97.5 mW; 16 min 24 s at -j 12
hold-01,jacinth_mls,sign-off slack,70.2,,0.98,,0,,,HOLD_SLACK_MARGIN 5 ps (from 2): the same FF scan link worst; 6779 + 4208 hold buffers
hold-02,jacinth_mls,sign-off slack,48.9,,2.3,,0,,,"HOLD_SLACK_MARGIN 10 ps: the same end still worst, 2.0 ps in the flow's own timing of the routed top; setup lost 23 ps"
eco-01,jacinth_mls,sign-off slack routing,62.9,,8.8,,0,7586.5,,margin 2 ps and a func hold ECO at 5 ps on the routed top: 1739 cells; routed clean in 28 s
signoff-top-08,jacinth_mls,sign-off,62.9,0.0,8.8,,0,7586.5,25612,whole run after the func hold ECO: SIGNOFF PASS (29 checks); IR 1.30% VDD / 1.45% VSS at 97.57 mW; recorded; 17 min 22 s at -j 12
rel-01,both,release make signoff,62.9,0.0,8.8,,0,7586.5,25612,clean clone of 4091703: make signoff 57 min 40 s; both levels SIGNOFF PASS with the figures of signoff-slice-05 and signoff-top-08 unchanged; make checks 10 of 11: check-views FAIL (top view 6.4 ps from flat at SS against 5 ps: clk_core root 108 um from its port)
views-01,jacinth_mls,view check,52.9,,7.9,,0,7585.5,,clock ports each drive one BUFx12f at the pin after the tree: view against flat 2.7 ps at most; sign-off timing (--only timing) setup +52.9 ps hold +7.9 ps; ECO 1550 hold buffers
signoff-top-09,jacinth_mls,sign-off,52.9,0.0,7.9,,0,7585.5,25612,whole run with the clock port buffers: SIGNOFF PASS (29 checks); IR 1.31% VDD / 1.38% VSS at 97.67 mW; recorded; 18 min 29 s at -j 12
rel-02,both,release make signoff,52.9,0.0,7.9,,0,7585.5,25612,clean clone of e1cfcdf: make signoff 59 min 23 s at -j 12; SIGNOFF PASS at mls_slice (29 checks) and jacinth_mls (30 checks) with every figure equal to the record; CHECKS PASS 11 of 11 (views 2.7 ps; IR summed 2.14% VDD / 2.23% VSS at 1.25x)
ci-time-01,both,CI,,,,,,,,.ci/run on a clean clone of e1cfcdf with empty HOME at CI_JOBS 8 on an otherwise idle machine: 7 of 7 steps passed in 1062 s
rel-03,both,release make signoff,52.9,0.0,7.9,,0,7585.5,25612,clean clone of b192f75 (tagged v1.0): make signoff 1 h 0 min 17 s at -j 12; SIGNOFF PASS at both levels (29 and 30 checks) and CHECKS PASS 11 of 11; figures and own-check lines identical to rel-02
cls-01,both,bench classification,,,,,,,,make classify on release 1.0: dup_heavy 0 ties in 3165 same-cycle pairs; link-cycles 520 copy / 129 cancel / 209 unasked / 29 reserved / 111 blocked permille
cls-02,both,bench classification,,,,,,,,release 1.1 RTL and testbench: dup_heavy 0 ties; link use 649; idle shares 214 / 28 / 107 permille
cls-03,mls_slice,bench classification,,,,,,,,attempt 2 (own copies of the last five decisions in the prediction): link use 651 and accepted 392 per slice; rejected
cls-04,jacinth_mls,bench classification,,,,,,,,attempt 3 (cancels yield to the turn slice's head): link use 707 and accepted 425 per slice; rejected (top change and unbounded cancel wait)
cls-05,both,crossbar model,,,,,,,,model/crossbar_rate.py: interface order 667 (654 single copies only); cancel yield 748; 8-deep look-ahead 833
eco-01,mls_slice,functional ECO,43.13,,8.26,,0,,,cone swap 316 out 336 in; hold repair at the flow's 10 ps margin padded 460 released scan links; discarded
eco-02,mls_slice,functional ECO,43.65,,8.08,,0,,,hold margin 0: repair still padded ends that meet hold narrowly (465 added); discarded
eco-03,mls_slice,functional ECO,43.55,,8.15,,0,,,hold margin just below 0: 5 cells added by repair; 0 route violations; proved equal to the patched RTL
signoff-slice-eco-01,mls_slice,sign-off,51.0,0.0,7.6,,0,3384.1,14565,whole run of signoff/mls_slice_eco.toml on eco-03: 28 passed; goals of the duplicate-heavy run failed (649 and 0.650); frozen: 335 added 316 removed 112 resized 20 moved 1051 nets rerouted; recorded
signoff-top-eco-01,jacinth_mls,sign-off,52.9,0.0,7.9,,0,7585.5,25612,whole run of signoff/jacinth_mls_eco.toml with the ECO slice's views: 28 passed; frozen refused (start equals the layout) and levels failed on the slice's FAIL; 97.94 mW; recorded; 22 min 58 s at -j 12
checks-eco-01,both,own checks,28.3,,5.6,,,,,make checks-eco on the ECO layouts: CHECKS PASS 10 of 10 (flat timing setup 28.3 ps hold 5.6 ps; views within 5 ps; IR summed within 3% at 1.25x)
rel11-01,both,release make signoff-eco,52.9,0.0,7.6,,0,7585.5,25612,clean clone of 7bce5f2: make signoff-eco 57 min 40 s at -j 12; 1.0 netlists rebuilt bit for bit; SIGNOFF OPEN at mls_slice_eco (29 passed; goals open: link use 649 and share 0.650) and jacinth_mls_eco (29 passed; levels open); record 26 of 26 at both; CHECKS PASS 10 of 10 on the ECO layouts
ci-time-02,both,CI,,,,,,,,.ci/run on a clean clone of 7bce5f2 with empty HOME at CI_JOBS 8 beside the release run rel11-01: 8 of 8 steps passed in 1360 s
layout2-08,jacinth_mls,route,53.5,0.0,9.4,0,0,8242.6,31431,channels soft-blocked east of 24 um; density 0.64; chains keep each clock gate's flops together; spares on clk_core; 2064 hold buffers after the tree; record runs/layout-2.0.rst
layout2-08,mls_slice,route,58.3,0.0,8.0,0,0,3321.8,14602,same chain order and spares; record runs/layout-2.0.rst
signoff-slice-2.0,mls_slice,sign-off,58.3,0.0,8.0,,0,3321.8,14602,whole run of signoff/mls_slice.toml on layout2-08 with --record: SIGNOFF PASS 28 checks; 16.99 mW; IR 0.40%; coverage 100/100; mutants 30/30 20/20; 11 min 51 s at -j 12
signoff-top-2.0,jacinth_mls,sign-off,53.5,0.0,9.4,,0,8242.6,31431,whole run of signoff/jacinth_mls.toml on layout2-08 with --record: SIGNOFF PASS 29 checks; goals met: dup_heavy 860 words per link and 0.891 of the bound; 105.11 mW; IR 1.65%; mutants 30/30 17/20; 29 min 7 s at -j 12
cls-06,both,classification,,,,,,,,make classify on release 2.0 (a63958f): dup_heavy link permille copy 684 cancel 176 unasked 32 beyond 107 closed 0; 860 words per link; accepted 537 of bound 603; workload 318/78/602/0; dup_skew 674/172/41/112 and words per link 948 875 804 756
cls-07,both,classification,,,,,,,,release 1.1 classify again in a clean worktree of 7bce5f2 (make eco-rtl eco-verification; make classify with the patched copies): dup_heavy copy 521 cancel 128 unasked 214 reserved 28 blocked 107; workload 314/75/561/3/43; dup_skew 530/132/201/28/106
rel20-01,both,release make signoff,53.5,0.0,8.0,0,0,8242.6,31431,clean clone of 4558421: make signoff 67 min 10 s at -j 12; netlists and DEFs equal to layout2-08; SIGNOFF PASS mls_slice (28 passed) and jacinth_mls (29 passed; goals 860 and 0.891; record 27 of 27); lock not applicable outside the project folder (LOCK PASS in the checkout); own checks 10 of 11 (check-views 7.2 ps against 5 ps); exit 2
ci-time-03,both,CI,,,,,,,,.ci/run on a clean clone of b94b1c5 in the project's parent folder with empty HOME at CI_JOBS 8: 8 of 8 steps passed in 1596 s (later commits change documents and records only)
views21-01,jacinth_mls,views,,,,,,,,top views of the 2.0 layout written again with the adders' carry-to-sum arcs annotated (FAx1 and HAxp5; 3821 to 3850 arcs of 654 cells a view): check-views largest difference 1.9 ps (fb inputs' setup 7.2 to 0.2 ps); check-views-fault still fails on its three faults; slice views byte-identical without the annotation
eco21-01,jacinth_mls,metal ECO,,,,,,,,first trial: XOR at each register's D with the nearest spare; cfg_rdata[9] missed setup by 33.4 ps through a spare 36 um away behind the load enable; finder extended to list entry pins and the script to choose by slack
eco21-04,jacinth_mls,metal ECO,38.35,,9.68,,0,,,flow slacks with the flow SDC; 3 spare XOR2 and 2 spare ties of 4 groups; 13 nets routed again; 0 DRC; 136575 cells as at the start; DEF 3c5ca7282bd3 netlist c0c33e7f6466
so-dev-top,jacinth_mls,sign-off (partial),53.5,0.0,9.4,,,,,jacinth_mls_21 on eco21-04 without the bench checks: 20 passed incl. frozen (0/0/0/0, 30 nets rerouted) equiv and rtl
so-rec-21,both,sign-off record,53.5,0.0,9.4,,,8242.6,31728,mls_slice_21 whole run with --record SIGNOFF PASS (29); jacinth_mls_21 in two --record runs with --only (layout and logic checks; bench coverage mutants gatesim power ir levels goals): all passed except goals in the second, which lacked the die area of the first
bad-gatesim-21,jacinth_mls,gatesim,,,,,,,,2.1 configuration pointed at the 2.0 netlists (build/eco21/bad): gatesim 0 of 24 passed (ID read 0x4a4d0100 expected 0x4a4d0201; IDCODE 0x14a4d001 expected 0x24a4d001)
rel21-01,both,release make signoff-21,53.5,0.0,9.4,0,0,8242.6,31728,clean clone of ded3b41 at /work/rel21: make signoff-21 74 min 14 s at -j 12; 2.0 rebuilt bit for bit; ECO layout equal to eco21-04; SIGNOFF PASS mls_slice_21 (30 passed) and jacinth_mls_21 (31 passed; lock PASS; record 25 and 27 of 27; frozen 0/0/0/0, 30 rerouted); own checks 10 of 10 (views 1.9 ps); exit 0
ci-steps-21,both,CI,,,,,,,,the three new CI steps on a clean clone of ded3b41 with CI_JOBS 3: bench-entry, xbar-cases and ci-function-21 passed (whole .ci/run not timed)
prof20-01,both,sign-off power,,,,,,,,power check alone on the 2.0 layouts rebuilt bit for bit: 16.99 mW slice and 105.11 mW top; SRAM clock pins 29.03 mW of the top's figure; record runs/power-2.0.rst
a01,mls_slice,clock tree,,,,,,,,RTL with the SRAM clock gates and macro pins held as in 2.0: no register leaf below the gated macro clock (FLW-0941)
a01b,mls_slice,route,,,,,,,,gate clock pin held and hung on the tree: slack passes; slew 370 ps at u_policy's gate output (320 limit)
a02,mls_slice,route,,,,,,,,BUFx8 at each macro clock pin: u_policy gate delay 119 ps with the gate 31 um from its macro
a03,both,route,43.2,,6.6,,,,,gate moved to its macro's clock pin: slice slack electrical clocks pass (+116.4/+6.8 ps) 14.30 mW; top slack passes but bank 3's gate slew 356 ps
a04,both,route,73.9,,7.6,,,,,gate on the best tree net within 60 ps of slew: slack and electrical pass at both levels; slice whole sign-off failed routing and drc on 7 M4 faults by the packed scan-out pins
cg-01,both,synthesis,,,,,,,,clock gates inferred for registers with an enable (ICGx1 freed): 26 gates for 151 bits in the slice and 164 for 1027 bits at the top (84 keep a multiplexer); not laid out
a05,both,route,73.0,0.0,9.1,0,0,8535.3,31653,pins of both levels on their 2.0 shapes from the pin plan: slice routes clean; both levels pass the whole sign-off (so-dev-slice-2.2 and so-dev-top-2.2)
so-dev-slice-2.2,mls_slice,sign-off,44.3,0.0,8.8,,0,3343.8,14631,whole run with --record on a05: SIGNOFF PASS 28 checks; 14.32 mW against goal 15.29; IR 0.32%; 12 min 6 s at -j 10 beside other runs
so-dev-top-2.2,jacinth_mls,sign-off,73.0,0.0,9.1,,0,8535.3,31653,whole run with --record on a05: SIGNOFF PASS 29 checks; 90.51 mW against goal 94.60; IR 1.31%; goals 7 of 7; 30 min 15 s at -j 12
views22-2.0,jacinth_mls,own check,,,,,,,,per-port check-views on release 2.0's delivered views: FAIL at nine fb inputs' setup at SS up to +7.2 ps (fb2_valid)
views22-fixed,jacinth_mls,own check,,,,,,,,per-port check-views on 2.0's layout with views carrying the carry-to-sum arcs: PASS within 3.8 ps
tbpatch21-01,both,bench build,,,,,,,,eco/2.1/tb.patch without its stray line applied to tb/ of ded3b41: the four bench files equal byte for byte to those of the released patch
eq20-01,mls_slice,equivalence,,,,,,,,2.2 slice netlist against 2.0's RTL with the 2.2 identity: NOT-EQUIVALENT; first difference u_cost.u_macro.clk (the gated macro clock)
bench22-01,both,bench,,,,,,,,2.2 bench: check-bench PASS; bench-cases 6 of 6 caught; identity-mutants 7 of 7 caught; make bench 12 of 12 runs with 2.0's FIGURE lines
flat22-01,jacinth_mls,own check probe,,,,,,,,flat func FF session with a probe of mean clock arrivals: 2.2 top registers 248.8 ps slices' registers 272.8 ps output registers 231.3 ps slice clock pins 132.2 to 163.4 ps; on the 2.0 layout 247.2 239.0 225.0 and 98.1 to 134.9 ps
rel22-01,both,release make signoff,73.0,0.0,9.1,0,0,8535.3,31653,clean clone of c127313 at /work/rel22: make signoff 80 min 40 s at -j 12; layouts equal to a05 bit for bit; SIGNOFF PASS mls_slice (29 passed) and jacinth_mls (30 passed; lock PASS; record 25 and 27 of 27; goals 7 of 7 incl. power 90.51 mW against 94.60); own checks 10 of 11 (check-flat-timing hold -8.1 ps at FF on out1_data[75]; views 3.1 ps; handoff SDC within 1 ps); exit 2
ci-time-22,both,CI,,,,,,,,.ci/run on a clean clone of 6cc5771 with an empty HOME on an idle machine (CI_JOBS 8): 13 of 13 steps passed in 101 min 28 s; identity mutants 7 of 7 caught
flat22-05,jacinth_mls,own check,,,,,,,,check-flat-timing and check-arrivals of 2.3 on release 2.2's layouts (rel22-01 files): flat hold -8.1 ps at FF on out1_data[75] and 311 more output bits; top side equal to the sign-off; largest flat-less-top by interface at FF outputs hold -54 ps inputs hold +26 ps; slices +45.9 ps (SS) and +41.1 ps (FF) after the top's registers; both checks FAIL
top23-b01,jacinth_mls,4_cts,,,,,,,,slice clock buffer at each pin on the tree net with the best estimated miss: misses -16.3/-5.2 +24.4/+18.5 +14.8/+11.7 +22.5/+18.5 ps (SS/FF at the tree); not routed
top23-b02,jacinth_mls,4_cts,,,,,,,,chain of 0 to 3 BUFx12f at the driver of the four latest early nets: u_slice3 stopped at the tree (FLW-0949 no chain within 60 ps of slew)
top23-b03,jacinth_mls,6_final,,,,,,,,repeaters spaced to the pin and the port's net a candidate: at the tree within 5 ps; routed (flow extraction) slices -8.2/-5.9 ps; flat top with flow parasitics at least 0 in every mode and corner
top23-b04,jacinth_mls,6_final,,,,,,,,clock ECO on the routed top (one chain buffer resized per slice): routed slices -1.2/-3.5 ps
top23-b05,jacinth_mls,6_final,,,,,,,,b04 on the 2.3 netlist: faster top tree; u_slice0 +34.4 and u_slice3 +23.5 ps at best from the port; routed u_slice0 +35.7/+24.9 ps
top23-b06,jacinth_mls,6_final,,,,,,,,top root delayed by 2 BUFx4 (48.2 ps SS for 39.4 asked); ECO resized u_slice0 and u_slice3 chains; routed slices +0.3/+3.0 ps; sign-off parasitics -5.0/+0.2 ps; flat top at least 0 everywhere (flat23-b06); equiv refused a cell and a net of one name
top23-b07,jacinth_mls,6_final,,,,,,,,b06 with the chain nets named apart: the same choices and ECO; so-dev-top-2.3 and checks-b07
base23-01,jacinth_mls,probe,,,,,,,,b07 final DEF against rel22-01: die area macros pins and special nets equal; 560 spare cells with the same masters moved 1.3 um on average and 15.4 um at most by the new placement
so-dev-slice-2.3,mls_slice,signoff,44.3,0.0,8.8,0,0,3343.8,14631,signoff run on 2.2's slice (rebuilt bit for bit) with the 2.3 bench: SIGNOFF PASS 29; record compared
so-dev-top-2.3,jacinth_mls,signoff,53.5,0.0,9.2,0,0,8317.5,31569,signoff run of b07 with --record after so-dev-slice-2.3: SIGNOFF PASS 29 (record written); 90.01 mW against 94.60; IR 1.47% VDD 1.61% VSS; an earlier run before the slice's own gave the top without the slices' power (32.72 mW) and levels failing; its record was discarded
checks-b07,both,own checks,,,,,,,,make checks on b07: 12 of 12 after check-handoff-sdc was run again once the top's sign-off folder was complete; flat every port at least 0 (worst port hold +18.2 ps at FF); slices less top -5.0/+0.2 ps
ci-time-23,both,CI,,,,,,,,.ci/run on a clean clone of 2debba4 with an empty HOME on an idle machine: 7 of 7 steps passed in 10 min 31 s (ci-function-top 603 s the longest)
rel23-01,both,release make signoff,53.5,0.0,9.2,0,0,8317.5,31569,clean clone of 2debba4 at /work/rel23: make signoff 69 min 38 s at -j 12; exit 0; slice DEF and netlist equal to rel22-01; top equal to b07; SIGNOFF PASS mls_slice (29) and jacinth_mls (30; lock PASS; record 25 and 27 of 27; goals 7 of 7 incl. power 90.01 mW against 94.60); own checks 12 of 12 with the pending list empty; release-function 6 of 6
faults23-01,both,own check faults,,,,,,,,make check-faults on the b07 placed netlists: every planted fault seen, check-arrivals (slices +30.0 ps) and the pending list (a row for a passing check) among them; flat-timing fault -1192.9 ps
layout24-01,both,make all,,,,,,,,make all on the 2.4 RTL (AHB slave, tracker restart, BIST abort merged) with the 2.3 flow and the added slice pin: slice 15424 cells at 56.3% of its outline (62.7% placed) fails the layout check's 55% and 62% of the first outline; clock ECO resized one repeater a slice (slices within 3.6 ps SS and 3.2 ps FF of the top)
so-dev-slice-2.4,mls_slice,signoff,45.5,0.0,9.7,0,0,3514.1,15424,signoff run with --record on layout24-01: SIGNOFF FAIL on mutants alone (24 of 30; all six survivors and three control survivors in the slice's duplicate flags, which no run reached); 14.62 mW; IR 0.32%
so-dev-top-2.4,jacinth_mls,signoff,78.9,0.0,9.4,0,0,8185.0,31895,signoff run with --record after so-dev-slice-2.4: SIGNOFF FAIL on levels alone (the slice's run failed); mutants 29 of 30 and 15 of 20 control (three flag survivors and the three standing control mutants); 91.35 mW against 94.60; IR 1.36% VDD 1.38% VSS
checks-24,both,own checks,,,,,,,,make checks CHECK_STAGE=final on layout24-01: 12 of 12; flat setup +45.3 ps hold +9.6 ps over 8 modes and corners; every output port at least +17.6 ps at FF; slices less top +2.6/+1.8 ps; IR summed 2.10%/2.13% at 1.25x
mut24-01,mls_slice,signoff mutants,,,,,,,,signoff --only mutants on layout24-01 with tracker_flags in the slice's bench: PASS; one survivor (group 15 flag store with its value inverted after the wipe) since every step touched four flows of each group of eight and the inversion cancelled
mut24-02,mls_slice,signoff mutants,,,,,,,,signoff --only mutants on layout24-01 with tracker_flags in three passes (all flows; without the last and without the first flow of each group): PASS 30 of 30 and 20 of 20; mutant 22 caught by the tracker group; the full pass alone and a split of three and five flows a group (so-mut-slice2) had left it
ci-time-24,both,CI,,,,,,,,.ci/run on a clean clone of eedb127 with an empty HOME while the release run rel24-01 shared the machine: 6 of 6 steps passed in 17 min 18 s (ci-function-top 1037 s the longest)
rel24-01,both,release make signoff,78.9,0.0,9.4,0,0,8185.0,31895,clean clone of 2884f81 at /work/rel24 with CI beside it: layouts equal to layout24-01; SIGNOFF PASS mls_slice (29; mutants 29 of 30 and 20 of 20) and jacinth_mls (30; mutants 30 of 30 and 17 of 20; lock and record compared at both); make release-function 4 of 5: the identity mutants stopped on their run list (the BIST group renamed by the abort tests); stopped by hand in the own checks after 74 min 26 s
faults24-01,both,own check faults,,,,,,,,make check-faults on the layout24-01 placed netlists (the release layouts): every planted fault seen (chains, scan, reset-x, flat-timing -1024.8 ps, clocks, arrivals +30.0 ps, pending, utilization 87.5%, vt, outline, ir 3.06%, views, hand-off SDC)
rel24-02,both,release make signoff,78.9,0.0,9.4,0,0,8185.0,31895,clean clone of 4ce41b8 at /work/rel24 on an otherwise idle machine: make signoff 130 min 38 s at -j 12; exit 0; layouts equal to layout24-01 and rel24-01; SIGNOFF PASS mls_slice (29; mutants 30 of 30 and 20 of 20) and jacinth_mls (30; mutants 30 of 30 and 17 of 20); lock record and goals compared at both; own checks 12 of 12 with the pending list empty; release-function 5 of 5 with the seven identity mutants caught
tb25-01,jacinth_mls,bench,,,,,,,,tracker_fail_wrap on the 2.4 RTL (4ce41b8) in the 2.5 bench: FAIL with LATE_COUNT 40 after 2152 to 2161 and 0 of 20 cancels after the wrap in every slice; on the 2.5 RTL all 12 runs pass; dup_heavy 862 link and 535 of 600 (2.4: 864 and 537 of 600) with the six-seed mean acceptance 538.2 against 538.3
model25-01,both,models,,,,,,,,make -C murphi model with FAILED_TRACKED: tracker 11480149 states pass in 66 s; tracker_nofailed first acknowledgment without a cancel in 12 steps; make model-check 0 differences on both traced runs and make model-check-corrupt rejected
layout25-01,both,make all,15.9,0.0,9.3,0,0,8574.9,31666,make all on the 2.5 RTL with the 2.4 flow (8 threads): slice byte for byte 2.4's; top routed slices 28 to 39 ps early against the top's registers and the one-resize clock ECO left up to -38 ps
so-dev-slice-2.5,mls_slice,signoff,45.5,0.0,9.7,0,0,3514.1,15424,signoff run with --record on layout25-01: SIGNOFF PASS 28 checks; mutants 30 of 30 and 20 of 20; 14.60 mW against 15.29; IR 0.32%
so-dev-top-2.5,jacinth_mls,signoff,15.9,0.0,9.3,0,0,8574.9,31666,signoff run with --record on layout25-01: SIGNOFF PASS 29 checks; mutants 30 of 30 and 17 of 20 (the three standing control survivors); 92.78 mW against 94.60; IR 1.53% VDD 1.26% VSS; dup_heavy 862 and 535 of 600
checks25-02,both,own checks,,,,,,,,make checks CHECK_STAGE=final on layout25-01: check-arrivals FAIL (slices -14.6/-24.6 ps SS/FF against the top's registers; u_slice2 -38.0 ps) and check-flat-timing FAIL (rst_core_n hold -3.1 ps flat in shift and capture at FF); the other checks pass
layout25-02,jacinth_mls,route,,,,,,,,chain choice with the estimate shifted by the measured -34.3/-28.2 ps: longer chains on clknet_0 came out +26 to +39 ps late against the top's registers; dropped
layout25-03,jacinth_mls,route,,,,,,,,the 2.4 flow again with 4 threads: final.def 28ed44f4c7fa as layout25-01
layout25-04,jacinth_mls,route,,,,,,,,clock ECO with up to four resizes a slice over the chain and the pin buffer: ECO figures +4.4 to +9.3 ps SS and -7.1 to -9.7 ps FF; final arrivals -6.9 to +0.4 ps SS and -10.3 to -19.0 ps FF (moved by the re-route and hold cells)
layout25-05,jacinth_mls,route,,,,,,,,clock ECO and hold ECO twice with clock cells fixed in the hold ECO: arrivals (flat) slices +8.1/-13.0 ps SS/FF against the top's registers (u_slice2 +13.9 SS; u_slice3 -15.3 FF); check-arrivals fails by up to 3.3 ps
flat25-05,jacinth_mls,own checks,,,,,,,,check-flat-timing sessions on layout25-05 with parasitics from signoff --only parasitics: every port of 4 modes at SS and FF at least 0 (worst setup +10.5 ps hold +4.3 ps); check-clocks pass; check-arrivals as layout25-05
ci-time-25,both,CI,,,,,,,,.ci/run on a clean clone of 94a2f0a with an empty HOME at nice 19 while the release run rel25-01 shared the machine: 6 of 6 steps passed in 19 min 41 s (ci-function-top 1178 s the longest)
entry25-01,jacinth_mls,bench-entry,,,,,,,,make bench-entry on 94a2f0a (each cancel held from its entry edge; the scoreboard's bank timing with failed copies checked exactly): 12 of 12 runs pass
rel25-01,both,release make signoff,16.0,0.0,9.3,0,0,8577.7,31666,clean clone of 94a2f0a at /work/rel25 with CI at nice 19 beside it: layouts equal to layout25-05 (top 6b095b6cef53) and 2.4 (slice); SIGNOFF PASS mls_slice (29; mutants 30 of 30 and 20 of 20) and jacinth_mls (30; mutants 30 of 30 and 17 of 20; lock record goals compared); 92.78 mW; own checks 11 of 12 with check-arrivals failing and listed; release-function models replays and cancel entry passed; stopped by hand after 1 h 49 min 11 s in the bad crossbars
diag25-05,jacinth_mls,clock tree,,,,,,,,every clock buffer's arrival on layout25-05's stages (CTS with the placement's estimate; routed with extraction): the chains within 2 ps of their estimate; the clk_core tree below clknet_0 routed 25 to 45 ps later at SS; the top's mean 319.8/195.4 ps estimated against 350.3/221.6 ps routed at SS/FF
layout25-06,jacinth_mls,route,,,,,,,,the top routed twice from its tree with the second pass's chains chosen against the first pass's routed tree (mean +35.3/+32.4 ps over the estimate with the port buffer): that tree routed only 7/4 ps over its estimate; slices +24 to +42 ps (SS) and +13 to +27 ps (FF) late and no resize helps; dropped
layout25-07,jacinth_mls,route,,,,,,,,chain ECO rebuilding each chain's repeaters after its first (0 to 7 spaced evenly) on the routed top: new chains routed up to 15 ps (SS) later than predicted from their estimate (shorter wires on lower metals); slices up to +16.1 ps at SS; dropped
layout25-08,jacinth_mls,route,14.4,0.0,9.3,0,0,8572.4,31666,chain ECO with 3/2/2/2 BUFx12f delay buffers ahead of the slices' pin buffers (routed within 2.7 ps of the prediction) then the clock ECO's resizes without each chain's first repeater and the hold ECO twice: ECO figures +7.9/-2.9 to +3.8/-6.5 ps SS/FF; top DEF f0012ff70294 netlist c91165320e81; 2 min 39 s from 6_1
arr25-08,jacinth_mls,own checks,,,,,,,,check-arrivals on layout25-08 (func flat sessions with the sign-off's parasitics from signoff --only parasitics): ARRIVALS PASS; slices +0.0/-7.0 ps at SS/FF against the top's registers; u_slice0 +3.7 ps at SS; u_slice2 -10.3 ps at FF
so-dev-top-2.5b,jacinth_mls,signoff,14.4,0.0,9.3,0,0,8572.4,31666,signoff run on layout25-08 with the slice's sign-off folder of an earlier GDS write: 28 passed; levels failed (no slice run had judged that GDS) so power read 34.41 mW without the slices; its --record was not kept (runs/signoff.csv stays so-dev-top-2.5's; every figure within 2% of it); mutants 30 of 30 and 17 of 20; IR 1.37%
flat25-08,jacinth_mls,own checks,,,,,,,,check-flat-timing and check-clocks on layout25-08 with so-dev-top-2.5b's parasitics: FLAT TIMING PASS worst setup +13.9 ps hold +9.3 ps over 8 modes and corners (18208 port checks); CLOCKS PASS
ci-time-25b,both,CI,,,,,,,,.ci/run on a clean clone of c5ba0d7 with an empty HOME at nice 19 while the release run rel25-02 shared the machine: 6 of 6 steps passed in 16 min 30 s (ci-function-top 989 s the longest)
faults25-02,both,own checks,,,,,,,,make check-faults CHECK_STAGE=final in rel25-02's build while its release-function steps ran (after its own checks): every own check failed on its planted fault (chains scan reset-x flat-timing clocks arrivals pending utilization vt outline ir views handoff-sdc); 6 min 19 s
rel25-02,both,release make signoff,14.4,0.0,9.3,0,0,8572.4,31666,clean clone of c5ba0d7 at /work/rel25b with CI (ci-time-25b) at nice 19 beside it for its first 17 min: make signoff exit status 0 in 3 h 7 min 55 s; layouts equal to layout25-08 (top f0012ff70294) and 2.4 (slice); SIGNOFF PASS mls_slice (29; mutants 30 of 30 and 20 of 20) and jacinth_mls (30; mutants 30 of 30 and 17 of 20; lock record 27 of 27 and goals compared); 92.82 mW; IR 1.53% VDD 1.32% VSS; CHECKS PASS 12 (arrivals slices +0.0/-7.0 ps; flat setup +13.9 hold +9.6 ps at the ports); release-function 5 of 5 with 7 of 7 identity mutants caught
pkg25-01,both,packages,,,,,,,,scripts/install_packages.sh signoff run as user nobody on a machine without rumur: packages: could not install rumur and exit status 1; make -C murphi RUMUR=rumur-absent stopped before the first model with status 2; as root it installed rumur
ci-time-25c,both,CI,,,,,,,,.ci/run on a clean clone of 6aa1bae with an empty HOME at nice 19 while the release run rel25-03 shared the machine: packages: make python3 patch present; 6 of 6 steps passed in 19 min 35 s (ci-function-top 1174 s the longest)
rel25-03,both,release make signoff,14.4,0.0,9.3,0,0,8572.4,31666,clean clone of 6aa1bae at /work/rel25c on a machine without rumur with CI (ci-time-25c) at nice 19 beside it for its first 20 min: make signoff installed rumur first and exited with status 0 in 3 h 3 min 14 s; layouts equal to rel25-02 (slice DEF 4ff1e436663f; top DEF f0012ff70294; netlist c91165320e81); SIGNOFF PASS mls_slice (29) and jacinth_mls (30; lock record 27 of 27 and goals compared); 92.82 mW; CHECKS PASS 12; release-function 5 of 5 with 7 of 7 identity mutants caught
