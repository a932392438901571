run,commit,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
synth-chan-o2,708aa59,hma_chan,placement,0.634,0.000,-0.270,,,1476824,22226,order 2; ideal clocks; hold before repair
synth-chan-o1,1e0dc91,hma_chan,placement,0.619,0.000,-0.238,,,1428982,18733,order 1; ideal clocks; hold before repair
place-top-1,650b802,hma_top,global route,0.445,0.000,-0.355,16,,,18534,after one setup repair; global-route estimate -0.233
cts-chan-1,d1cf09f,hma_chan,clock tree,0.929,0.000,0.042,,,1426119,,slow and fast corners; estimated wires; hold keeps 0.1 ns at the SRAM inputs
route-chan-1,d1cf09f,hma_chan,routed,0.996,0.000,0.033,0,0,1428982,22768,flow's own extraction; drc is the router's count
signoff-chan-1,d1cf09f,hma_chan,sign-off,1.007,0.000,0.029,0,20,1428982,22768,FAIL: drc NBL.c 8 NBL.d 8 NW.b1 4 between the SRAMs of a strip; mutants; no record (runs/chan_route.rst)
cts-chan-2,267e650,hma_chan,clock tree,0.884,0.000,0.030,,,1424392,,SRAMs of a strip 4.8 um apart
route-chan-2,267e650,hma_chan,routed,0.958,0.000,0.043,0,0,1427199,22599,flow's own extraction
signoff-chan-2,6d77eaf,hma_chan,sign-off,0.875,0.000,0.044,0,0,1427199,22599,FAIL: mutants (70% of 30; at least 85); no record
route-chan-3,58b20af,hma_chan,routed,0.959,0.000,0.042,0,0,1428086,22764,170 diodes at the input ports
signoff-chan-3,58b20af,hma_chan,sign-off,0.881,0.000,0.046,0,0,1428086,22764,FAIL: mutants (70% of 30; at least 85); recorded to runs/signoff.csv
signoff-chan-4,8b33803,hma_chan,sign-off,0.881,0.000,0.046,0,0,1428086,22764,OPEN: mutants 83% of 30 (at least 85) in tb/pending; record within 2%
route-top-1,7b0f1a9,hma_top,routed,0.156,0.000,0.080,lane 0,0,497127,27679,flow figures (slow setup; fast hold); sign-off timing run: setup 0.160 hold 0.047; electrical FAIL: 2 partition outputs up to 307 fF of 300
route-top-2,57a3638,hma_top,routed,0.589,0.000,0.107,lane 0,0,,,sign-off electrical FAIL: 1 partition output at 328.5 fF
route-top-3,77bfcba,hma_top,routed,0.587,0.000,0.110,lane 0,0,,,sign-off setup 0.743 hold 0.093; electrical FAIL: 1 output at 331.4 fF through a 1.7 mm loop round a bank
route-top-4,af9ea94,hma_top,routed,0.595,0.000,0.103,5 (lane 0),0,,28121,sign-off electrical PASS (266 fF at worst); cells without fill incl. 1127 diodes and 8 macros
signoff-top-1,2794eb9,hma_top,sign-off,0.791,0.000,0.080,5 (lane 0),2,503706,28113,whole run on the af9ea94 layout: FAIL rtl structure crossings drc (TM2.bR x2) lvs (no partition netlist) levels record; IR 0.42% without partition power
route-top-5,0b7cfbf,hma_top,routed,0.052,0.000,0.093,4 (lane 0),0,,,signals below TopMetal2; port buffers held; sign-off --only: setup -0.125 at u_chan0/rst_n; electrical PASS; drc PASS (0 markers)
route-chan-4,6f9f3b6,hma_chan,routed,0.974,0.000,0.039,0,0,1429701,23071,die height 1855.98 um (53.3% measured); flow's own extraction
signoff-chan-5,6f9f3b6,hma_chan,sign-off,0.968,0.000,0.040,0,0,1429701,23071,FAIL: record only (before the record was renewed); mutants 86.7%
route-top-5,6f9f3b6,hma_top,routed,0.397,0.000,0.053,2 (lane 0),0,12387929,27622,partition die height 1855.98 um; top die 3940.80 x 3764.88 um; flow figures; no sign-off run
signoff-chan-6,6f9f3b6,hma_chan,sign-off,0.968,0.000,0.040,0,0,1429701,23071,SIGNOFF PASS; record renewed (runs/signoff.csv)
signoff-chan-7,d70c9d2,hma_chan,sign-off,0.968,0.000,0.040,0,0,1429701,23071,SIGNOFF PASS; power measured over the accumulate window (45.67 mW); record renewed
signoff-top-2,d70c9d2,hma_top,sign-off,0.371,0.000,0.080,4 (lane 0),,,,stopped after LVS: partitions u_chan1 to u_chan3 flipped about their origins in the GDS (LEF not found by the stream); --only rtl equiv slack passed rtl and setup
route-top-6,cba50df,hma_top,routed,0.068,0.000,0.085,5 (lane 0),0,12391527,27825,repair rounds on scaled per-corner SPEF; flat setup +0.068 hold +0.078 (was -0.218 and +0.078)
signoff-top-3,cba50df,hma_top,sign-off,,,,5 (lane 0),,,,stopped after power: each partition counted 0 W at the top without macro_mw
signoff-top-4,06c093b,hma_top,sign-off,,,,5 (lane 0),,,,stopped after 60 min in LVS while extracting the partition in full; the clean-clone runs below replace it
signoff-chan-8,06c093b,hma_chan,sign-off,0.968,0.000,0.040,0,0,1429701,23071,SIGNOFF PASS from make signoff on a clean clone
signoff-top-5,06c093b,hma_top,sign-off,0.663,0.000,0.078,5 (lane 0),0,494747,27825,make signoff on a clean clone: 29 passed; failed record only (no top row yet)
signoff-top-6,06c093b,hma_top,sign-off,0.663,0.000,0.078,5 (lane 0),0,494747,27825,SIGNOFF PASS with --record on the same clean clone; IR 0.63% VDD 0.52% VSS; LVS 186330 instances
release-1,8ae4d8c,both,sign-off,0.663,0.000,0.078,5 (lane 0),0,,,make signoff on a clean clone: hma_chan SIGNOFF PASS (29 passed) and hma_top SIGNOFF PASS (30 passed with the record); scan flat timing xreset latency floorplan lane taps and power ratios (5.2% and 61.9%) PASS
release-1-negative,8acd60e,both,own checks,,,,,,,,make signoff-negative on the same clone: every negative case failed its check as it must
route-chan-7,5a00309,hma_chan,routed,1.225,0.000,0.041,0,0,1431109,22688,closure layout: reset tree (15 stages to 4); pins within 453.60 to 820.26 um; via resistance of the LEF; rst_n timed both ways; figures from sign-off (signoff-chan-10); eight threads
route-top-7,5a00309,hma_top,routed,0.924,0.000,0.110,0 (lane 0),0,12346336,26715,closure layout: no partition pin faces a coverage bank (432 to 0); reset tree (41 stages to 6); wire 3.740 mm (was 4.520); flat setup +0.505 hold +0.104; figures from sign-off (signoff-top-7); eight threads
signoff-chan-9,5a00309,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,--release: FAIL on mutants (25 of 30 by the design's bench) and on the record (rows of the earlier layout)
signoff-chan-10,5a00309,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,SIGNOFF PASS at the ordinary bars with --record (29 passed); rows renewed
signoff-top-7,5a00309,hma_top,sign-off,0.924,0.000,0.110,0 (lane 0),,480730,26715,ordinary bars: all passed but power ir drc lvs and levels (no passing partition run beside it then) and the record
signoff-chan-11,d0d49d3+,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,make signoff in a working tree (d0d49d3 with the release changes); SIGNOFF PASS at the ordinary bars (30 passed with the record); four threads; same figures as signoff-chan-10
signoff-top-8,d0d49d3+,hma_top,sign-off,0.924,0.000,0.110,0 (lane 0),0,480730,26715,--release in the same make signoff: 30 passed; levels drc and lvs pass with the partition black-boxed on signoff-chan-11; failed the record only (rows of route-top-6)
signoff-top-9,d0d49d3+,hma_top,sign-off,0.924,0.000,0.110,0 (lane 0),0,480733,26715,ordinary bars with --record on the same working tree (the sign-off command writes the record only outside a release): SIGNOFF PASS 30 passed; top rows of runs/signoff.csv renewed; power 249.74 mW
signoff-chan-12,bdb3afb,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,make signoff on a clean clone (release-2): SIGNOFF PASS at the ordinary bars (30 passed with the record); DRC with the kit's extra rules 0 markers
signoff-top-10,bdb3afb,hma_top,sign-off,0.924,0.000,0.110,0 (lane 0),0,480733,26715,make signoff on the same clone (release-2): SIGNOFF PASS at the release bars (31 passed with the record); levels lvs and drc on signoff-chan-12; IR 0.517% VDD 0.474% VSS
release-2,bdb3afb,both,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,make signoff and make handoff on a clean clone in 4368 s: both sign-off runs pass; own checks and every negative case PASS; flat setup +0.505 hold +0.104; power ratios 4.7% and 61.2%; IR at 1.25 x 0.684% VDD 0.649% VSS; handoff 24 files; layouts identical to the working-tree run (DEF SHA-256 86b903d09b88 and f933f3ec58e3)
signoff-chan-13,bdb3afb,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,--release on the build of release-2: SIGNOFF FAIL on mutants alone (25 of 30 by the design's bench; 29 passed with the record); the open item of tb/pending
signoff-chan-14,81d09fb,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,partition testbench as the design's bench; ordinary bars with --record on the release-2 build: SIGNOFF PASS 29 passed; coverage 99.7% / 99.5%; mutants 26 of 30 and 17 of 20; DRC with the kit's extra rules 0 markers; partition rows of runs/signoff.csv renewed
signoff-chan-15,3940046,hma_chan,sign-off,1.225,0.000,0.041,0,0,374440,22688,make signoff on a clean clone (release-3): SIGNOFF PASS at the release bars (30 passed with the record); mutants 26 of 30 and 17 of 20; IR 0.030% VDD 0.058% VSS
signoff-top-11,3940046,hma_top,sign-off,0.924,0.000,0.110,0 (lane 0),0,480733,26715,make signoff on the same clone (release-3): SIGNOFF PASS at the release bars (31 passed with the record); levels lvs and drc on signoff-chan-15
release-3,3940046,both,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,release 1.0: make signoff and make handoff on a clean clone in 4390 s and 16 s: both sign-off runs pass at the release bars; own checks and every negative case PASS; tap current 9.8 to 52.9 mA a tap; layouts identical to release-2 (DEF SHA-256 86b903d09b88 and f933f3ec58e3)
signoff-eco-1,adf6d56,hma_top (release 1.1),sign-off,0.924,0.000,0.110,,0,481235,,ECO on release 1.0's routed top with --record: SIGNOFF PASS at the ordinary bars (31 passed); cells_added 96 (goal at most 200) and 16 spare ties; cells_removed 58; cells_resized 0; nets_rerouted 331; mutants 26 of 30 and 19 of 20; IR 0.517% VDD 0.474% VSS
release-4,7e8ad95,both,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,make signoff and make handoff on a clean clone in 5551 s and 19 s (beside other runs): SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) and hma_top-eco (32); release 1.0 layouts rebuilt identical (86b903d09b88 f933f3ec58e3) and the ECO layout fa098feb57f6; every own check and negative PASS on both tops; superseded by release-5 after the review's testbench steps
release-5,0832727,both,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,release 1.1: make signoff and make handoff on a clean clone in 6430 s and 24 s: SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) and hma_top-eco (32 with the record); release 1.0 layouts rebuilt identical (86b903d09b88 f933f3ec58e3); ECO layout fa098feb57f6; every own check and negative PASS on both tops
signoff-metal-1,64ced47,hma_top (release 1.2),sign-off,0.924,0.000,0.110,,0,481235,,metal-only change on release 1.1 with --record: SIGNOFF OPEN at the ordinary bars (30 passed) on two tool rows: cells_added 2 and cells_removed 2 counted for the spares put into use and the ties left open; make metal-cells 0 added 0 removed 0 resized 0 moved; nets_rerouted 2; frozen Via3 to TopMetal2 and base layers unchanged; DEF 72b8a4a425a2; mutants 26 of 30 and 19 of 20; IR 0.517% VDD 0.474% VSS
signoff-metal-2,47bbb58,hma_top (release 1.2),sign-off,0.924,0.000,0.110,,0,481235,,the same layout at the release bars: SIGNOFF FAIL on the goals cells_added 2 and cells_removed 2 alone (31 passed; their tool rows are open and nothing may be open at a release); every other check passed
release-6,47bbb58,all,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,release 1.2: make signoff and make handoff on a clean clone in 9870 s and 31 s: SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) and hma_top-eco (32); hma_top-metal SIGNOFF FAIL at the release bars on the two tool rows alone (31 passed) and accepted by make signoff-metal as not signed off; layouts 1.0 and 1.1 rebuilt identical (f933f3ec58e3 86b903d09b88 fa098feb57f6); release 1.2 DEF 72b8a4a425a2; every own check and negative PASS on all three tops
drc-extra-1,cbe3ef2,hma_top (release 1.2),drc with the extra rules,,,,,0,,,make drc-extra at the ordinary bars with its own output folder and a 4 h cap: drc PASS (862 rules including the extra ones; 0 markers counted) in 2521 s; SIGNOFF PARTIAL as the other checks were left out; one M4.d marker in the deck file extra5.lyrdb inside black box u_chan3 not counted by the command
release-7,cbe3ef2,all,sign-off,0.924,0.000,0.110,0 (lane 0),0,,,release 1.2 signed off: make signoff and make handoff on a clean clone in 9410 s and 34 s: SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) hma_top-eco (32) and hma_top-metal (32; goals cells_added 2 cells_removed 2 resized 0 moved 0 nets_rerouted 2); layouts 1.0 1.1 and 1.2 rebuilt identical (f933f3ec58e3 86b903d09b88 fa098feb57f6 72b8a4a425a2); every own check and negative PASS on three tops
trial-1,9ecf5bd+,both (release 2.0),routed,0.193,0.000,0.040,0,0,1428320,,release 1.0's RTL and flow at 8.6956 ns with ID 0x0200; flow figures partition +0.193 / top +0.179 setup; flat timing func slow -0.177 ns (refit multiplier; background -0.161; banks -0.013); eight threads
trial-2,9ecf5bd+,both (release 2.0),routed,0.230,0.000,0.036,0,0,1438566,,partition repair to 0.4 ns setup margin; flat func slow -0.080 ns (refit multiplier; background -0.004)
trial-3,9ecf5bd+,both (release 2.0),routed,0.219,0.000,0.029,0,0,1437617,,and the RTL changes (coverage carry select; refit multiplier operands); flat func slow +0.015 ns at the top (request_write to channel_copy); four threads
trial-4,9ecf5bd+,both (release 2.0),routed,0.284,0.000,0.037,0,0,1445500,,and partition synthesis against 0.5 ns more setup uncertainty; flat timing passes in both modes at both corners (func slow +0.204 ns); four threads
route-chan-r2,113f36d,hma_chan (release 2.0),routed,0.284,0.000,0.037,0,0,1445500,22870,trial-4 rebuilt in build/fast with eight threads; DEF a3291ff5d3c7; utilization 53.9%
route-top-r2,113f36d,hma_top (release 2.0),routed,0.247,0.000,0.101,0,0,12368074,26424,trial-4's top in build/fast with eight threads and spare ties; DEF bff9646ae978; flat func slow +0.204 hold +0.092 (fast); drop-in and release ties pass
signoff-chan-r2-1,9ecf5bd+,hma_chan (release 2.0),sign-off,0.224,0.000,,,,,,trial-1's partition at the ordinary bars: every check it reached passed (mutants LVS slack among them); stopped during the extra DRC rules when trial-1 was replaced
signoff-chan-r2-2,113f36d,hma_chan (release 2.0),sign-off,0.281,0.000,0.034,0,0,388831,22870,--release: SIGNOFF FAIL on the record alone (no rows for hma_chan-fast); 29 passed
record-chan-r2,113f36d+,hma_chan (release 2.0),record,0.281,0.000,0.034,,,388831,22870,--record --only bench size placement routing power slack exceptions constrained: rows of hma_chan-fast written (committed in c9ff448)
signoff-chan-r2-3,c9ff448,hma_chan (release 2.0),sign-off,0.281,0.000,0.034,0,0,388831,22870,--release: SIGNOFF PASS 30 passed; coverage 99.7% / 99.5%; mutants 26 of 30 and 17 of 20; IR 0.060%; 55.61 mW
signoff-top-r2-1,c9ff448,hma_top (release 2.0),sign-off,0.257,0.000,0.104,,0,471294,26424,ordinary bars with --record: 27 passed; power ir and levels could not read the partition's report which signoff-chan-r2-3 was renewing beside it; rows written (committed in 563b719)
record-top-r2-power,c9ff448+,hma_top (release 2.0),record,,,,,,,,--record --only power ir: power 295.21 mW with the pass-through; ir pass; power row written (563b719)
ci-r2-1,c9ff448,all,CI,,,,,,,,clean clone: 14 passed 0 failed in 1270 s beside two sign-off runs
release-8,563b719,both (release 2.0),sign-off,0.257,0.000,0.104,0 (lane 0),0,,,release 2.0 on a clean clone: make release-2.0 layouts-identical layouts-identical-test in 5222 s and make r2-handoff-all in 21 s exit 0: SIGNOFF PASS at the release bars for hma_chan-fast (30 passed) and hma_top-fast (31); layouts a3291ff5d3c7 bff9646ae978 and releases 1.0 to 1.2 as released; own checks and negative cases PASS; power 284.5 mW two-channel 60.6% idle 4.6%; IR at 1.25 x 0.811% / 0.748%; taps 11.6 to 62.3 mA
release-9,563b719,all (releases 1.0 to 1.2),sign-off,0.924,0.000,0.110,0 (lane 0),0,,,the released configurations on a second clean clone beside release-8: make signoff WITHOUT_R2=1 in 10072 s and make handoff WITHOUT_R2=1 in 30 s exit 0: SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) hma_top-eco (32) and hma_top-metal (32); layouts as released; own checks and negative cases PASS
ci-r2-2,db683fe,all,CI,,,,,,,,clean clone: 14 passed 0 failed in 1280 s beside run release-9
lp-breakdown-1,f14765e,both (release 2.0),power,,,,,,,,flow/power_breakdown.py on run release-8's full-load power runs: full load 284.485 mW; SRAM write 135.170 mW (47.5%) registers 77.679 clock tree 47.223 comb. 12.787 SRAM read 9.847
lp-bank-counts-1,f14765e,both (releases 2.0 and 2.1),RTL simulation,,,,,,,,make lp-bank-counts: workload at 8.6956 ns with the monitor in every bank; per bank 5987 operations 529 to 538 reads; writes 5985 in release 2.0 and 1230 to 1240 in release 2.1 (20.6%); BENCH PASS on both
place-chan-lp-1,f14765e,hma_chan (release 2.1),placement,0.174,0.000,-0.295,,,1424972,,placed setup at the slow corner with scan flops OCV and uncertainty; release 2.0's partition +0.175; bound -0.435 (5% of the period)
lp-1,f14765e,both (release 2.1),routed,0.213,0.000,0.107,0,0,,,first layout with port hold margin 0.13 ns: partition flow +0.261 / +0.057; top flow +0.213 / +0.107; flat func slow +0.158 fast hold +0.071
signoff-chan-lp-1,f14765e,hma_chan (release 2.1),sign-off,0.266,0.000,0.086,0,0,382680,,lp-1 partition --release: SIGNOFF FAIL on the record alone (no rows for hma_chan-lp); 29 passed; 30.64 mW; hold into bank 1's SRAM write data
lp-2,4f5a421,both (release 2.1),routed,0.069,0.000,0.076,0,0,12373526,26685,and SRAM hold margin 0.14 ns: partition flow +0.263 / +0.052; top flow +0.069 / +0.076; flat func slow +0.035 (u_background in u_chan1) fast hold +0.048; release 2.1's layout
record-chan-lp,4f5a421,hma_chan (release 2.1),record,0.271,0.000,0.121,,,383326,23047,--record --only size placement bench slack routing power exceptions constrained: rows of hma_chan-lp written (committed in 4f5a421)
signoff-chan-lp-2,4f5a421,hma_chan (release 2.1),sign-off,0.271,0.000,0.121,0,0,383326,23047,--release: SIGNOFF PASS 30 passed; coverage 99.7% / 99.5%; mutants 26 of 30 and 16 of 20; IR 0.075%; 30.64 mW (goal 44.49)
power-chan-lp,4f5a421,hma_chan (release 2.1),power,,,,,,,,in place: workload 30.499 mW (macro_mw 30.50 checked); two_channel 30.346; idle 0.007; disabled u_chan1 and u_chan3 0.007
signoff-top-lp-1,4f5a421,hma_top (release 2.1),sign-off,0.081,0.000,0.104,,0,476746,26685,--release: 30 passed; failed on the record alone (no rows for hma_top-lp yet); 173.69 mW (goal 236.2); folder later emptied by a stopped rerun
record-top-lp,4f5a421,hma_top (release 2.1),record,0.081,0.000,0.104,,0,476746,26685,ordinary bars with --record: SIGNOFF PASS 30 passed; rows written (committed in 7b09dc6); coverage 99.0% / 98.9%; mutants 26 of 30 and 17 of 20; IR 0.425% / 0.451%; taps 6.8 to 36.9 mA
power-top-lp,4f5a421,hma_top (release 2.1),power,,,,,,,,full load 162.744 mW without the pass-through (-42.8%); two-channel 100.884 (62.0%); idle 13.309 (8.2%); IR at 1.25 x VDD 0.575% VSS 0.636%
review-lp,4f5a421,both (release 2.1),review,,,,,,,,review of the power budget: cases P1 to P22; make lp-bank-review and its negative runs PASS; all 11 top bench runs PASS on release 2.1's RTL
release-10,7b09dc6,both (release 2.1),sign-off,0.081,0.000,0.104,0 (lane 0),0,,,release 2.1 on a clean clone: make release-2.1 layouts-identical layouts-identical-test in 5544 s and make lp-handoff-all in 32 s exit 0: SIGNOFF PASS at the release bars for hma_chan-lp (30 passed) and hma_top-lp (31); layouts 339a03fcafc7 b338bbb5a398 and releases 1.0 to 2.0 as released; own checks and negative cases PASS; power 162.7 mW (-42.8%) two-channel 62.0% idle 8.2%; IR at 1.25 x 0.575% / 0.636%
release-12,7b09dc6,both (release 2.0),sign-off,0.257,0.000,0.104,0 (lane 0),0,,,release 2.0 on a second clean clone beside release-10: make release-2.0 in 5351 s and make r2-handoff-all in 20 s exit 0: SIGNOFF PASS at the release bars for hma_chan-fast (30 passed) and hma_top-fast (31); layouts a3291ff5d3c7 bff9646ae978 as released; own checks and negative cases PASS
ci-lp-1,2e828ae,all,CI,,,,,,,,clean clone: 16 passed 0 failed in 1442 s beside run release-11
release-11,7b09dc6,all (releases 1.0 to 1.2),sign-off,0.924,0.000,0.110,0 (lane 0),0,,,third clean clone beside release-10 and release-12: make signoff WITHOUT_R2=1 WITHOUT_LP=1 stopped in release 1.2's metal stage when the session's time ran out; SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) and hma_top-eco (32) with release 1.0's and 1.1's checks and negative cases passing; hma_top-metal not reached
tree-1,dd608a9,hma_chan (releases 2.0 and 2.1),clock tree,,,,,,,,make tree-compare THREADS=2 in the working tree: the partition trees rebuilt from both placed databases; release 2.0 254 buf_16 and 199 buf_8 and release 2.1 486 buf_4 with the flow settings; release 2.0 takes buf_4 with a 0.2 ns skew bound (530) or buf_4 alone (482)
release-13,16d0500,both (release 2.1),sign-off,0.081,0.000,0.104,0 (lane 0),0,,,release 2.1 on a clean clone beside release-14 and release-15: make release-2.1 in 5641 s and make lp-handoff-all in 38 s exit 0: SIGNOFF PASS at the release bars for hma_chan-lp (30 passed) and hma_top-lp (31); layouts 339a03fcafc7 b338bbb5a398 as released; own checks and negative cases PASS; power compare -42.8%
release-15,16d0500,both (release 2.0),sign-off,0.257,0.000,0.104,0 (lane 0),0,,,release 2.0 on a clean clone of the same commit: make release-2.0 in 5598 s and make r2-handoff-all in 24 s exit 0: SIGNOFF PASS at the release bars for hma_chan-fast (30 passed) and hma_top-fast (31); layouts a3291ff5d3c7 bff9646ae978 as released; own checks and negative cases PASS
drc-extra-lp-1,ff1f292,hma_top (release 2.1),drc with the extra rules,,,,,0,,,make lp-drc-extra at the ordinary bars: drc PASS (862 rules; 0 markers counted) in 3363 s; SIGNOFF PARTIAL as the other checks were left out; two M4.d markers in the deck file extra5.lyrdb 0.4 to 0.6 um inside black box u_chan2 at the pins sc_addr[31:32] and sc_weight[3:4] not counted by the command
drc-chan-lp-1,ff1f292,hma_chan (release 2.1),drc with the extra rules,,,,,0,,,signoff run signoff/hma_chan_lp.toml --only drc -j 4 -D build=build/lp at the ordinary bars: drc PASS (862 rules; no marker in any deck file) in 1624 s
placed-power-1,2cc4160,hma_chan (releases 2.0 and 2.1),placement and routing,,,,,,,,make placed-power THREADS=2 with the layout tool's power report: placed 40.81 and 19.82 mW; routed 50.18 and 25.23 mW against sign-off's 55.61 and 30.64 (registers 5.5 mW low); replaced by placed-power-2
placed-power-2,19f94a1,hma_chan (releases 2.0 and 2.1),placement and routing,,,,,,,,make placed-power placed-power-test THREADS=2 with OpenROAD's power report: placed 46.42 (2.0) and 25.46 mW (2.1) without a clock tree; routed 55.73 and 30.77 mW against sign-off's 55.61 and 30.64 (+0.2% and +0.4%); 0 pins unannotated; negative case PASS
checks-lp-1,4fdb74e,release 2.1 RTL,function,,,,,,,,make lp-write-latency lp-bank-review lp-bank-counts lp-benches-verilator lp-benches-verilator-negative lp-test-mode-reset lp-test-mode-reset-negative THREADS=2: all PASS; Verilator result lines equal to the simulator's but the clear and sweep write count; 12 random starts with 60 of 240 skip counts at 6 or 7 held the bound after a core reset
ci-lp-2,19f94a1,all,CI,,,,,,,,clean clone: 16 passed 0 failed in 1331 s beside run release-14
release-14,16d0500,all (releases 1.0 to 1.2),sign-off,0.924,0.000,0.110,0 (lane 0),0,,,third clean clone beside release-13 and release-15: make signoff WITHOUT_R2=1 WITHOUT_LP=1 in 11109 s and make handoff WITHOUT_R2=1 WITHOUT_LP=1 in 28 s exit 0: SIGNOFF PASS at the release bars for hma_chan (30 passed) hma_top (31) hma_top-eco (32) and hma_top-metal (32); 8 layouts rebuilt as released; own checks and negative cases PASS
bist-benches-1,a39ddb4,release 2.2 RTL,function,,,,,,,,make bist-faults bist-program bist-program-negative THREADS=4: 6 fault runs PASS with 25 faults located and one listed as missed; tester's program replayed in 40996 to 41030 cycles; damaged program failed at line 14
bist-place-chan-1,5ab9ce5,hma_chan (release 2.2),placement,0.003,0.000,-0.552,,,1456456,19943,make bist-place-chan: SRAM read path into bank 2's read data register; 54.4% utilization; placed checks PASS in both modes
bist-route-2,475bd6d,hma_top (release 2.2),route,-0.047,-0.380,0.106,0,,,20166,coverage bank 2's port B capture register on the test clock against its SRAM's B_CLK across trees parted at the coverage gate; fixed by delay cells at the test gate's output (two cells)
try-chan-workload-1,475bd6d,hma_chan (release 2.2),power,,,,,,,,partition in place at full load 31.268 mW over its goal of 31.25 (tree of 116 buf_8 and 28 buf_16); with a tree of buf_4 alone 30.388 mW
nonrelease-chan-1,bbe6653,hma_chan (release 2.2),function,,,,,,,,signoff --only coverage mutants at the ordinary bars with the memory test bench: lines 98.75% branches 97.9%; mutants 25 of 30 (fail) and 17 of 20
nonrelease-top-1,bbe6653,hma_top (release 2.2),function,,,,,,,,signoff --only coverage mutants at the ordinary bars with the memory test benches: lines 98.1% branches 97.6%; mutants 22 of 30 (fail) and 17 of 20
ci-bist-1,bbe6653,all,CI,,,,,,,,clean clone with CI_THREADS=4 beside layout runs: 16 passed 0 failed in 1929 s
bist-work-1,74b63e4,hma_chan (release 2.2),sign-off,0.086,0.000,0.092,0,0,416757,19943,make -k release-2.2 in the working tree: SIGNOFF FAIL 28 passed; failed coverage and mutants (open) and faults (command inside make found no target); 30.47 mW own bench; 30.29 mW in place; release 1.0 layouts rebuilt identical for the drop-in
bist-work-1,74b63e4,hma_top (release 2.2),sign-off,0.146,0.000,0.109,0,0,535484,20166,SIGNOFF FAIL 25 passed; failed coverage mutants gatesim (BIST_EN assertion from random starts) slack (partition view minimum period 8.715 ns) levels faults record; 174.62 mW; drop 0.452% and 0.459%; flat timing func slow -0.013 ns in u_chan3
try-faults-1,0cc0ee5,hma_chan (release 2.2),faults,,,,,,,,signoff --only faults at the ordinary bars: both planted faults fail make bist-faults (PASS)
ci-bist-2,0cc0ee5,all,CI,,,,,,,,clean clone with CI_THREADS=4 beside run bist-work-1: 16 passed 0 failed in 1969 s
bist-test-power-1,74b63e4,both levels (release 2.2),power,,,,,,,,make bist-test-power: partition 45.43 mW in place and top 240.26 mW during a memory test; drop at 1.25 x VDD 0.652% VSS 0.596% (limit 2%); taps 9.5 to 50.4 mA; negative case PASS at 1.8%
record-top-bist-1,4302519,hma_top (release 2.2),sign-off,0.146,0.000,0.109,0,,535484,20166,signoff --record --only bench size placement routing slack exceptions constrained power at the ordinary bars: 7 passed and slack open (the partition view's minimum period); rows written to runs/signoff.csv
try-gatesim-top-1,3f03914,hma_top (release 2.2),gatesim,,,,,,,,signoff --only gatesim with the guarded BIST_EN assertion: 22 of 22 runs pass on the synthesized and final netlists from three random starts and ones; pending row removed
try-faults-2,008d768,hma_chan (release 2.2),faults,,,,,,,,signoff --only faults with the command through flow/fresh_make.sh and CHECKS_LAYOUT BUILD and MAKEFLAGS of a make signoff in the environment: both planted faults caught (PASS)
ci-bist-3,3f03914,all,CI,,,,,,,,clean clone with CI_THREADS=4: 16 passed 0 failed in 1711 s; the commits after it change records and documents only
bist-lite-reset-before-1,dda1d8e,hma_top (release 2.2),bench,,,,,,,,make bist-lite-reset on the RTL before the mend (worktree): readies FAIL (136 output changes between lite edges) and serve FAIL (STATUS OKAY 0x00000009 SAMPLE_COUNT OKAY 0 ID OKAY 0x484D0202 for a fall between H+5 and H+6)
bist-bench-before-1,dda1d8e,hma_top (release 2.2),bench,,,,,,,,signoff --only lock design bench with release 2.2's new testbench patch on the RTL before the mend (worktree): run test=resets FAIL with AXI4-Lite output changed 10.870 ns after a lite_clk rising edge (30 errors)
bist-function-3,1cc8e40,both levels (release 2.2),bench,,,,,,,,make bist-function with the mend: partition 10 of 10 and top 16 of 16 bench runs pass; make bist-lite-reset: readies (152 trials) and serve (34 cases) pass
bist-route-top-1,771f27d,hma_top (release 2.2),route,0.194,0.000,0.106,0,,,20176,the mended lite slave and the top's own constraints; flow figures at the slow and fast corners; DEF 5072b2b5c803; report_checks from each reset pin ends only at its synchronizers and none reaches an s_axil port
bist-handoff-sdc-1,301f8b5,both levels (release 2.2),hand-off,,,,,,,,make bist-handoff-sdc-check: 12 of 12 read-backs pass with every clock period as in hma_chan_fast_* and hma_top_bist_*; bist-handoff-sdc-period-test PASS (core_clk 9.7087 against 8.6956 and lite_clk); release 1.0's handoff-sdc-check and -test PASS
try-r2-rebuild-1,f14765e,hma_chan (release 2.0),route,0.284,0.000,0.037,0,,,18888,worktree at the commit that recorded release 2.0: partition DEF a3291ff5d3c7 as released; on 9922f51 it came out 703ed5a01d61 (route stage repair reordered by the hold margin on the tied BIST clock pins)
recheck-layouts-1,85baaff,partitions 1.0 2.0 2.1 2.2 and 2.0 top,route,,,,,,,,after the BIST clock pin fix: f933f3ec58e3 339a03fcafc7 a3291ff5d3c7 (released) bff9646ae978 (released) and 39fcfd77d610 (release 2.2 as before)
r2-handoff-sdc-2,85baaff,both levels (release 2.0),hand-off,,,,,,,,hand-off SDC of release 2.0 written from its own constraint files: r2-handoff-sdc-check 12 of 12 pass with 0 clocks that differ; r2-handoff-sdc-period-test PASS
lp-handoff-sdc-1,771f27d,both levels (release 2.1),hand-off,,,,,,,,hand-off SDC of release 2.1 written from its own constraint files: lp-handoff-sdc-check 12 of 12 pass; lp-handoff-sdc-period-test PASS
layouts-identical-2,85baaff,all released,route,,,,,,,,make layouts-identical after the BIST clock pin fix: layouts PASS: 8 layouts rebuilt as released (1.0 partition and top 1.1 1.2 2.0 partition and top 2.1 partition and top)
ci-lite-1,fc75f37,all,CI,,,,,,,,clean clone with CI_THREADS=4 and an empty HOME: 17 passed 0 failed in 1563 s (release22-lite-reset 24 s)
rel22-1,771f27d,both levels (release 2.2),release run,0.204,0.000,0.118,0,0,531960,20168,make -k release-2.2 on a clean clone beside the lock (4757 s with every layout built): partition 29 passed (coverage mutants open) at +0.086/+0.092 ns 30.47 mW; top 27 passed (coverage mutants slack open; levels; record 24 excepted endpoints against 32) at 174.01 mW; gatesim 22 of 22; project checks pass but flat timing (-0.013 ns as before) and handoff-lib-check (its compare SDC named the reset synchronizers' pins)
record-top-bist-4,771f27d,hma_top (release 2.2),sign-off,0.204,0.000,0.118,0,,531960,20168,signoff --record --only bench size placement routing slack exceptions constrained power at the ordinary bars in rel22-1's build: 7 passed and slack open; rows written to runs/signoff.csv
bist-handoff-lib-1,f3dbc77,hma_top (release 2.2),hand-off,,,,,,,,after the comparison's fix: handoff-lib-check PASS at slow typ and fast with 6 reset bounds kept from their port alone; handoff-lib-test PASS (smp_ready 20.9 ps); release 1.0's check and test PASS
bist-test-power-2,771f27d,both levels (release 2.2),power,,,,,,,,make bist-test-power in rel22-1's build: partition 45.43 mW in place and top 239.72 mW during a memory test; drop at 1.25 x VDD 0.663% VSS 0.609% (limit 2%); taps 9.8 to 50.2 mA (62.8 at 1.25 x); negative case PASS at 2.298%
ci-lite-2,5942daa,all,CI,,,,,,,,clean clone with CI_THREADS=4 and an empty HOME: 17 passed 0 failed in 1658 s; 0c36215 after it changes a comment of .ci/run only
rel22-2,0bdb66a,both levels (release 2.2),release run,0.204,0.000,0.118,0,0,531960,20168,make -k release-2.2 bist-handoff-all on a clean clone beside the lock (4846 s with every layout built; same DEFs as rel22-1): partition 29 passed (coverage mutants open); top 28 passed (coverage mutants slack open; levels); every project check and negative case passes but flat timing (-0.013 ns); hand-off folder of 24 files with its SDC read back at every corner (0 clocks differ)
ci-lite-3,dcc1b72,all,CI,,,,,,,,clean clone with CI_THREADS=4 and an empty HOME: 17 passed 0 failed in 1556 s
ci-docs39-1,c15b3de,all,CI,,,,,,,,clean clone with CI_THREADS=4 and an empty HOME: 17 passed 0 failed in 1505 s
ci-mbist42-1,2793d19,all,CI,,,,,,,,clean clone with CI_THREADS=4 and an empty HOME: 18 passed 0 failed in 1136 s; release22-memory-test passed in 110 s
ci-mut42-done,2793d19,all,CI,,,,,,,,the same with tests/faults/bist_done_pass.patch applied: 17 passed 1 failed (release22-memory-test: six runs fail on the test's length) in 1036 s
ci-mut42-enable,2793d19,all,CI,,,,,,,,the same with tests/faults/bist_enable_idle.patch applied: 17 passed 1 failed (release22-memory-test: top clean and meet fail on readout beats and partition start on no sums) in 1068 s
