run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,slvt_pct,note
r01,flow_shard,detailed placement,-0.054,-11.24,0.042,0.10,not run,13151,,0.0,first RTL; RVT and LVT
r01,bianca_disp,detailed placement,-0.185,-184.09,0.041,0.10,not run,101691,,0.0,scan_en timed at the functional period
r02,flow_shard,detailed placement,-0.056,-12.90,0.034,0.10,not run,13038,,0.0,test controls timed as in shift
r02,bianca_disp,detailed placement,-0.093,-0.51,0.041,0.10,not run,101621,,0.0,shard scan_out to top scan_out
r03,flow_shard,detailed placement,-0.036,-6.21,0.041,0.10,not run,13051,,0.0,chains end nearest their scan_out pin
r03,bianca_disp,detailed placement,0.005,0.00,0.044,0.10,not run,101765,,0.0,
r04,flow_shard,detailed placement,-0.068,-19.34,0.020,0.10,not run,,,0.0,clean rebuild on updated RTL; rs_ready paths
r04,bianca_disp,detailed placement,-0.041,-0.11,0.019,0.10,not run,,,0.0,shard scan_out to top scan_out
r05,flow_shard,detailed placement,0.005,0.00,0.020,0.10,not run,13152,42987,5.9,SLVT for repair only; scan_out pins at the east end
r05,bianca_disp,detailed placement,0.011,0.00,0.019,0.10,not run,101889,25166,3.0,after r06 grid fix
r07,flow_shard,GDS and whole sign-off,-0.040,-0.13,0.012,85,0,14151,,,first route; sign-off setup at rs_ready gates; IR 1.34%
r08,flow_shard,GDS,0.026,0.00,0.014,26,0,14256,52408,0.9,SLVT clock gates; macro M5 grid; rows inset from edges
r08,bianca_disp,GDS,0.055,0.00,0.012,18,0,104878,46483,7.3,shard pins on tracks; macro clock feed; shard pins balanced to the mean
r10,flow_shard,whole sign-off,0.037,0.00,0.009,26,0,14256,52408,0.9,our checks all pass; IR 0.53%; bench erratum e1 left
r10,bianca_disp,whole sign-off,0.069,0.00,0.011,18,0,104878,46483,7.3,IR 4.94%; flat skew 120 ps at SS; flat timing passes
r11,flow_shard,GDS,0.036,0.00,0.012,29,not run,14273,,,memory clock feeds chosen on M5 wire estimates
r11,bianca_disp,GDS,0.053,0.00,0.010,4,0,104560,,,M8 and M9 straps of 2 um every 6.08 um; IR 2.10/2.18% without the shards' power; flat skew 87.7 ps at SS
r12,flow_shard,whole sign-off,0.028,0.00,0.012,29,0,14273,52589,1.8,every own and sign-off check passes but those E1 keeps open; IR 0.53%
r12,bianca_disp,whole sign-off (stopped in drc),,,,4,,104560,,,slack passed; IR 2.15% VDD / 2.34% VSS with the shards' power: spine west end
r13,bianca_disp,whole sign-off,0.050,0.00,0.016,1,0,104806,45536,7.7,every M6 pair through the spine's west end; IR 1.55/1.58%; flat skew 73.3 ps
r14,flow_shard,make signoff (clean clone),0.028,0.00,0.012,29,0,14273,52589,1.8,repeats r12 exactly
r14,bianca_disp,make signoff (clean clone),0.050,0.00,0.016,1,0,104806,45536,7.7,repeats r13 exactly
r17,flow_shard,whole sign-off,0.041,0.00,0.011,36,0,13405,44814,2.6,RTL e6d95ba; outline fixed; chains regrouped by leaf clock net; IR 0.56%
r17,bianca_disp,whole sign-off,0.048,0.00,0.016,69,0,104643,43814,7.6,IR 1.54/1.59%; flat skew 91.4 ps; function group again from a clean clone (r17b)
r19,bianca_disp,whole sign-off,0.071,0.00,0.011,69,0,104643,43146,6.6,frozen top rebuilt with pinned threads; repeats a clean clone byte for byte; IR 1.40/1.43%; flat skew 78.2 ps
r19,flow_shard_eco1,whole sign-off,0.035,0.00,0.011,36,0,13405,46351,2.9,first ECO 1 layout; FAIL on record alone; transplant not repeatable; superseded by r21
r21,flow_shard_eco1,whole sign-off,0.026,0.00,0.011,36,0,13405,46326,2.9,ECO 1 repeatable; SIGNOFF PASS with --record; 1512 added 0 removed 80 resized 48 moved
r22,flow_shard_eco1,whole sign-off --release,0.026,0.00,0.011,36,0,13405,46326,2.9,build folder rebuilt from scratch; same layout as r21; SIGNOFF PASS under the release bars (30 checks)
r22,bianca_disp_eco1,whole sign-off --record,0.069,0.00,0.011,69,0,104643,43146,6.6,r21's ECO top; SIGNOFF OPEN with 28 checks passed; open only frozen and goals (tool rows); IR 1.43%
r23,flow_shard,make signoff (clean clone),0.041,0.00,0.011,36,0,13405,44814,2.6,release run; layouts repeat r17/r19 byte for byte; SIGNOFF OPEN on E1's rows
r23,bianca_disp,make signoff (clean clone),0.071,0.00,0.011,69,0,104643,43146,6.6,release run; SIGNOFF OPEN on E1's rows; IR 1.43%; flat skew 78.2 ps
r23,flow_shard_eco1,make signoff --release (clean clone),0.026,0.00,0.011,36,0,13405,46326,2.9,release run; SIGNOFF PASS under the release bars (30 checks)
r23,bianca_disp_eco1,make signoff --release (clean clone),0.069,0.00,0.011,69,0,104643,43146,6.6,release run; SIGNOFF FAIL on the tool rows alone (frozen; goals); 29 checks pass; flat skew 84.4 ps
r24,bianca_disp,global route (tries),0.041,0.00,0.015,,not run,,30453,,top without edge-sharpening cures; delay cells for hold; skew bound 15 ps; no hold repair at the tree stage (from 43146 cells)
r24,bianca_disp,sign-off in part (working copy),0.059,0.00,0.018,,not run,4479,30605,3.5,slack clocks electrical placement power ir pass; own power 34.57 mW; IR 1.26% without the shards' power
r25,flow_shard,make signoff --record (clean clone),0.041,0.00,0.011,,0,13405,44814,2.6,release 1.1 run; shard byte for byte release 1.0's; SIGNOFF OPEN on E1's rows
r25,bianca_disp,make signoff --record (clean clone),0.059,0.00,0.018,,0,103490,30605,3.5,release 1.1 run; SIGNOFF OPEN on E1's rows; goals pass (cells 30605; area 4478.6; own power 34.57 mW); IR 1.37%; flat skew 70.3 ps
r25,flow_shard_eco1,make signoff --record (clean clone),0.026,0.00,0.011,,0,13405,46326,2.9,release 1.1 run; SIGNOFF PASS (29 checks; record written)
r25,bianca_disp_eco1,make signoff --record (clean clone),0.059,0.00,0.018,,0,103490,30605,3.5,release 1.1 run; SIGNOFF OPEN on the tool rows alone (frozen; goals); 28 checks pass; flat skew 76.6 ps
r26,flow_shard,make signoff --record (clean clone; r25 layouts),0.041,0.00,0.011,,0,13405,44814,2.6,release 1.2 run; layouts byte for byte release 1.1's; SIGNOFF OPEN on E1's rows; without e1 mutants 30/30 and 19/20 (31 caught; 107 survives)
r26,bianca_disp,make signoff --record (clean clone; r25 layouts),0.059,0.00,0.018,,0,103490,30605,3.5,release 1.2 run; SIGNOFF OPEN on E1's rows; goals pass; without e1 mutants 28/30 and 20/20 (8 and 19 survive; proved by make mutant-proofs)
r26,flow_shard_eco1,make signoff --record (clean clone; r25 layouts),0.026,0.00,0.011,,0,13405,46326,2.9,release 1.2 run; SIGNOFF PASS (29 checks); mutants 30/30 and 19/20
r26,bianca_disp_eco1,make signoff --record (clean clone; r25 layouts),0.059,0.00,0.018,,0,103490,30605,3.5,release 1.2 run; SIGNOFF OPEN on the tool rows alone (frozen; goals); 28 checks pass; mutants 28/30 and 20/20
r29,flow_shard,make signoff --record (four port faults mended; layouts from synthesis),0.026,0.00,0.015,,0,13925,48949,3.4,SIGNOFF OPEN on E1's rows; lane turn; room of three with four buffer entries; readies reset one edge ahead
r29,bianca_disp,make signoff --record (top rebuilt with the program tables' clock aim 12 ps late),0.066,0.00,0.014,,0,103466,30246,6.3,SIGNOFF OPEN on E1's rows and levels; goals pass; flat SS skew 80.7 ps (90.0 ps before the clock aim)
r29,flow_shard_eco1,make signoff --record (ECO 1 on the new shard),0.022,0.00,0.015,,0,14121,50625,3.6,SIGNOFF PASS (29 checks); 1676 added 90 resized 35 moved 9664 nets; mutants 29/30 and 19/20 (31 and 108 survive)
r29,bianca_disp_eco1,make signoff --record,0.066,0.00,0.014,,0,103466,30246,6.3,SIGNOFF OPEN on the tool rows alone (frozen; goals); 28 checks pass; flat SS skew 94.1 ps (103.3 ps with the first top)
r30,flow_shard,make signoff --record (shard unchanged from r29; new top),0.026,0.00,0.015,,0,13925,48949,3.4,SIGNOFF OPEN on E1's rows; layout byte for byte as r29
r30,bianca_disp,make signoff --record (top from synthesis with the overdue collector),0.085,0.00,0.013,,0,103513,30326,6.2,SIGNOFF OPEN on E1's rows and levels; goals pass (own power 35.89 mW of 36.0); flat SS skew 81.2 ps
r30,flow_shard_eco1,make signoff --record (ECO 1 unchanged),0.022,0.00,0.015,,0,14121,50625,3.6,SIGNOFF PASS (29 checks); 1676 added 90 resized 35 moved 9664 nets; mutants 29/30 and 19/20 (31 and 108 survive)
r30,bianca_disp_eco1,make signoff --record,0.062,0.00,0.013,,0,103513,30326,6.2,SIGNOFF OPEN on the tool rows alone (frozen; goals); 28 checks pass; flat SS skew 94.6 ps; own power 35.96 mW
