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
