run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
outline-01,2026-12-23,df4be8a,sync_branch,place,0.657,0.000,-0.630,0.099,,990545,27455,first real RTL on the planned 2900 x 601 um outline: 57% local; outline reset to 472.5 um
place-01,2026-12-23,46e962d,sync_branch,place,0.831,0.000,-0.626,0.099,,990259,27341,2900 x 472.5 um at 73.0% local; slow corner with estimated wires and ideal clocks; hold before the tree
place-01,2026-12-23,46e962d,anabatic_sync,place,-2.112,-6.574,0.287,0.100,,5886619,133773,top with four placed partitions (abstract); 67.1% overall; worst paths are the core reset to the partitions' rst_core_n
place-02,2026-12-23,770c281,sync_branch,place,0.739,0.000,-0.678,0.099,,990259,27341,scan data ports' setup checked in shift mode only; shift mode WNS 25.265
place-02,2026-12-23,770c281,anabatic_sync,place,-0.589,-20.630,0.289,0.099,,5892048,134022,67.3% overall; worst are reports from the north partition into the peak search and combiner weighting; shift mode WNS 28.187
layout-01,2026-12-24,c798f22,sync_branch,final,0.556,0.000,0.078,4,0,1020695,27831,routed partition; trees balanced to one target (1.52/1.51/1.44 ns at slow); overflow in tracks over the adjusted capacity; sign-off passes all layout and timing checks and DRC and LVS
place-03,2026-12-24,1a8f187,anabatic_sync,place,-0.489,-12.611,0.288,0.099,,5892226,134058,before: same flow on a clean build; worst are rpt_cp_valid into the peak search's sample enable and the combiner's weighting and second pair into the divider; 67.3% overall
place-03,2026-12-24,2f9ae94,sync_branch,place,0.739,0.000,-0.678,0.099,,990259,27341,partition RTL unchanged; shift mode WNS 25.265
place-03,2026-12-24,2f9ae94,anabatic_sync,place,0.386,0.000,0.288,0.100,,5919874,134177,every report lands in a plain register; weighting split at the capture; loop delay 26 core cycles; 67.7% overall with 252 top cells in the west input column; shift mode WNS 28.309
ci-01,2026-12-24,9cbee75,sync_branch,final,0.657,0.000,0.065,,0,,27831,clean-checkout CI run: placed clk_core 0.777; routed sign-off slack at all corners and modes; mutants 23 of 30
ci-01,2026-12-24,9cbee75,anabatic_sync,final,0.281,0.000,-0.084,,0,,134058,clean-checkout CI run: placed clk_core 0.427; 9 antenna nets at the partitions' scan_in; shift-mode hold misses on cfg read data; mutants pass
ci-02,2026-12-24,edda4c8,sync_branch,final,0.657,0.000,0.065,,0,,27831,clean-checkout CI run; 24 of 24 steps pass in 37 min; mutants 25 of 30
ci-02,2026-12-24,edda4c8,anabatic_sync,final,0.295,0.000,0.115,,0,,134058,clean-checkout CI run; antenna and shift-mode hold closed by the top's routing repairs; mutants pass
layout-02,2026-12-24,edda4c8,sync_branch,final,0.657,0.000,0.065,3,0,1031899,27831,crossings keep 0.45 ns of hold for the top's separate trunks; core a row in from the north and south edges; sign-off OPEN (gate-level random starts and mutants only)
layout-02,2026-12-24,edda4c8,anabatic_sync,final,0.295,0.000,0.117,383,0,4638556,137713,trunks to the partition pins and trees to one target (flat insertion 4.50 ns and skew 0.69 ns at slow); 345.6 um strip and 56.7 um channels; sign-off OPEN (gate-level random starts; shift-mode port skew at the divider)
signoff-01,2026-12-24,faeb80d,sync_branch,final,0.792,0.000,0.064,,0,1033877,28052,make signoff: SIGNOFF PASS; partition bench at the ports (mutants 27 of 30); pilot unit short-symbol fix
signoff-01,2026-12-24,faeb80d,anabatic_sync,final,0.146,0.000,0.112,,0,4636117,137837,make signoff: every check passes; record renewed (SIGNOFF PASS); flat +0.203 / +0.007 ns; crossings spread 0.511 ns; divider clear off in test mode
floorplan-01,2026-12-24,c24d42a,sync_branch,place,0.815,0.000,-0.587,0.099,,1002038,27402,2563.20 x 540.54 um with the pilot SRAM in the north-east corner at 73.3% local; hold before the tree
floorplan-01,2026-12-24,c24d42a,anabatic_sync,place,0.171,0.000,0.289,0.099,,5989957,134497,2929.92 x 2426.76 um die (1.21:1) at 64.6% overall; worst is the power_min register into the combiner's capture
floorplan-01,2026-12-24,c24d42a,sync_branch,final,0.783,0.000,0.061,4,0,1033612,27402,sign-off's layout and timing checks pass; IR drop 0.03%
floorplan-01,2026-12-24,c24d42a,anabatic_sync,final,0.236,0.000,0.063,476,0,4631944,134497,67.1% overall routed; worst setup on conf_* into the partitions; sign-off's checks pass but for a stale pending row under clocks; IR drop 0.07%
ci-03,2026-12-24,063d9a4,anabatic_sync,final,0.236,0.000,0.063,476,0,4631944,137642,clean-checkout CI run on the 1.21:1 floorplan: 24 of 24 steps pass in 25 min with coverage in the sign-off step
signoff-02,2026-12-24,ba941e5,sync_branch,final,0.783,0.000,0.061,4,0,1033612,28052,make signoff on a clean clone: SIGNOFF PASS; coverage 100%/99.6%; mutants 28 of 30
signoff-02,2026-12-24,ba941e5,anabatic_sync,final,0.236,0.000,0.063,476,0,4631944,137642,make signoff on a clean clone: SIGNOFF PASS; every own check passes; flat +0.301 / +0.028 ns; crossings spread 0.380 ns
ci-04,2026-12-24,a36e3d0,anabatic_sync,final,0.236,0.000,0.063,476,0,4631944,137642,clean-checkout CI run of the final benches: 24 of 24 steps pass in 24 min
congestion-01,2026-12-24,1d90efe,sync_branch,grt,,,,2,0,1033118,28052,via stacks two cuts wide under the TopMetal1 straps: Metal2 and Metal4 resources 196896 -> 227516 tracks; first route 8 and final 2 tracks over (6 and 4 before)
congestion-01,2026-12-24,00b4808,anabatic_sync,final,0.537,0.000,0.114,4,0,4638770,137624,flow's routed repair figures; via stacks two cuts wide (first route 4 tracks over against 160) and a full reroute after the repairs (4 against 68 incremental; 476 before); density 0.75 tried and left out (3)
signoff-03,2026-12-24,b137f1c,sync_branch,final,0.803,0.000,0.046,2,0,1033118,28052,SIGNOFF_RECORD=1 make signoff on a clean clone: SIGNOFF PASS; coverage 100%/100%; mutants 28 of 30 (26 by the own bench); IR 0.093%
signoff-03,2026-12-24,b137f1c,anabatic_sync,final,0.298,0.000,0.090,4,0,4638770,137624,SIGNOFF_RECORD=1 make signoff on a clean clone: SIGNOFF PASS; every own check passes; flat +0.361 / +0.025 ns; crossings spread 0.196 ns; IR 0.168%
drc-extra-01,2026-12-24,00b4808,sync_branch,final,,,,,0,1033118,28052,the kit's extra DRC rules (maximal deck) on the final GDS: 272 rules and 0 markers in 2356 s; equal to the release GDS dates aside
drc-extra-01,2026-12-24,00b4808,anabatic_sync,final,,,,,0,4638770,137624,the kit's extra DRC rules (maximal deck) on the final GDS with the partitions: 272 rules and 0 markers in 5323 s; equal to the release GDS dates aside
release-1.0,2026-12-24,3e3dc82,sync_branch,final,0.803,0.000,0.046,2,0,1033118,28052,make release on a clean clone: make signoff and signoff run --release give SIGNOFF PASS; mutants 26 of 30 by the own bench (the bar); read-back passes
release-1.0,2026-12-24,3e3dc82,anabatic_sync,final,0.298,0.000,0.090,4,0,4638770,137624,make release on a clean clone: every step passes in 54 min; SIGNOFF PASS with --release; hand-off views read back at both corners and modes
ci-05,2026-12-24,54c6b1a,anabatic_sync,final,0.298,0.000,0.090,4,0,4638770,137624,clean-checkout CI run of the release record commit (release 1.0 at 3e3dc82): 24 of 24 steps pass in 25 min
congestion-02,2026-12-24,b7d272c,anabatic_sync,grt,,,,1,,,,input column 23.04 um so the partitions' east edges lie on the 7.2 um gcell grid: top 4 edges over to 1 (capacity 18); kept in d73d7ee
congestion-02,2026-12-24,b7d272c,anabatic_sync,final,0.449,0.000,0.114,1,0,,,the column run through detailed routing; signoff --only slack electrical routing ir pass; IR 0.243%
congestion-02,2026-12-24,b7d272c,sync_branch,final,0.716,0.000,0.062,1,0,,,east pins end 14.4 um below the pilot SRAM keep-out: partition 2 edges to 1 but top 2 and setup -87 ps; left out
congestion-02,2026-12-24,b7d272c,sync_branch,grt,,,,1,,,,east pins lower and pilot SRAM pin-side keep-out 20 um: 1 edge one gcell lower; left out
congestion-02,2026-12-24,b7d272c,sync_branch,grt,,,,1,,,,east pins lower and pilot SRAM west edge on the gcell grid: 1 edge at the same gcell; left out
congestion-02,2026-12-24,b7d272c,sync_branch,grt,,,,3,,,,pins at least three tracks apart (with the column and lower pins): partition 3 edges and top 2; left out
congestion-02,2026-12-24,b7d272c,anabatic_sync,grt,,,,4,,,,strip 14.4 um wider (die 2944.32 um) with the column: top 4 edges; left out
signoff-04,2026-12-24,cc10f5f,sync_branch,final,0.803,0.000,0.046,2,0,1033118,28052,clean-clone make signoff with --record: SIGNOFF PASS and every own check; bench runs 28.7 s together
signoff-04,2026-12-24,cc10f5f,anabatic_sync,final,0.449,0.000,0.114,1,0,4639570,137624,clean-clone make signoff with --record: SIGNOFF PASS; partitions' edges on the gcell grid; bench runs 28.2 s together
release-1.1,2026-12-24,cdf229f,sync_branch,final,0.803,0.000,0.046,2,0,1033118,28052,make release on a clean clone: SIGNOFF PASS with --release; mutants 26 of 30 by the own bench (the bar); GDS equal to release 1.0's; bench 24.6 to 38.9 s
release-1.1,2026-12-24,cdf229f,anabatic_sync,final,0.449,0.000,0.114,1,0,4639570,137624,make release on a clean clone: every step passes in 50 min; SIGNOFF PASS with --release; hand-off read back at both corners and modes
ci-06,2026-12-24,fdf2680,anabatic_sync,final,,,,1,0,,,clean-checkout CI run of the release 1.1 record commit: 24 of 24 steps pass in 25 min
drc-extra-02,2026-12-24,cdf229f,anabatic_sync,final,,,,,0,4639570,137624,the kit's extra DRC rules (maximal deck) on release 1.1's top GDS with the partitions: 272 rules and 0 markers in 4588 s
ci-07,2026-12-25,9b1b19b,anabatic_sync,final,,,,1,0,,,clean-checkout CI run after the extra DRC record: 24 of 24 steps pass in 25 min
congestion-03,2026-12-25,05abd0b,sync_branch,grt,,,,1,,,,partition two rows taller (548.10 um): the edge rises with the pilot SRAM's west end; left out
congestion-03,2026-12-25,05abd0b,sync_branch,grt,,,,1,,,,TopMetal1 straps 57.6 um apart in two placements and 72 um apart or 10 um east: the edge follows the nearest strap at the pilot SRAM's west end; left out
congestion-03,2026-12-25,05abd0b,sync_branch,grt,,,,12,,,,report pins beside the pilot SRAM: packed at its south-east corner; top 7 edges; left out
congestion-03,2026-12-25,05abd0b,anabatic_sync,grt,,,,1,,,,top straps 57.6 um apart with none in the strip's first column and with or without that column blocked: 1 edge at a strap's gcell; left out
congestion-03,2026-12-25,05abd0b,anabatic_sync,grt,,,,2,,,,top straps and strip 36 um wider (die 2965.92 um): 2 edges in the first column; with the column blocked 8; left out
ci-08,2026-12-25,cb6a6ad,anabatic_sync,final,,,,1,0,,,clean-checkout CI run after the congestion-03/handoff-01/mutants-01/crossing-01 records and the bench script's cell models: 24 of 24 steps pass in 24 min
ci-09,2026-12-25,1f75dc4,anabatic_sync,final,,,,1,0,,,clean-checkout CI run of the session's last record and README commit: 24 of 24 steps pass in 25 min
eco-01-1,2026-12-25,2cb9e28,anabatic_sync_eco1,grt,-1.694,,,9,,,,ECO 1 run 1 (uncommitted scripts on 2cb9e28): registers 12 um from the report pins and repairs on every net; 148 repair cells
eco-01-3,2026-12-25,d0c3252,anabatic_sync_eco1,final,-0.005,,0.114,3,0,,374,ECO 1 run 3: one OR a bit and every net routed again in detail; the release's worst path lost 0.45 ns on released cells; clock slew 415 ps at the new flip-flops
eco-01-5,2026-12-25,d0c3252,anabatic_sync_eco1,final,0.175,0.000,0.113,8,0,,401,ECO 1 run 5 (uncommitted scripts on d0c3252): leaf buffers and released wires kept; decode beside the held address
eco-01-6,2026-12-25,7048ecd,anabatic_sync_eco1,final,0.194,0.000,0.113,1,0,,406,ECO 1 run 6: global routing by congestion alone; flat shift hold at fast -0.015 ns on 18 estimate outputs
eco-01-7,2026-12-25,51e956d,anabatic_sync_eco1,final,0.132,0.000,0.113,1,0,515368,435,ECO 1 run 7: delay cells before the estimate outputs; SIGNOFF PASS and every own check passes
ci-10,2026-12-25,25ffbd0,anabatic_sync_eco1,final,,,,1,0,,,clean-checkout CI run with ECO 1's steps: 29 of 29 steps pass in 28.6 min; the ECO's bench coverage and mutants (316 s) beside the layout steps and its routing (38 s) and layout checks (244 s)
release-1.2,2026-12-25,6bd968d,sync_branch,final,0.803,0.000,0.046,2,0,1033118,28052,make release on a clean clone: the partition of release 1.1; SIGNOFF PASS with --release
release-1.2,2026-12-25,6bd968d,anabatic_sync_eco1,final,0.132,0.000,0.113,1,0,4647842,137895,make release on a clean clone: every step passes in 71 min; SIGNOFF PASS with --release at the partition and at the released and ECO'd top; the ECO'd top handed over and read back
ci-11,2026-12-25,bb20a30,anabatic_sync_eco1,final,,,,1,0,,,clean-checkout CI run after release 1.2's records: 29 of 29 steps pass in 33.4 min (28.6 min in ci-10)
outline-t4-A,2026-12-25,3927818,sync_branch_t4,global route,0.731,0.000,,4,,,23403,T4 partition 2440.80 x 540.54 um with release 1.2's scripts: the macro placer blocks the strip under the pilot SRAM; overflow at its west mouth
outline-t4-B,2026-12-25,3927818,sync_branch_t4,global route,0.460,0.000,,25,,,23403,A without the macro halos: cells fill the strip under the pilot SRAM and 24 edges overflow at its west keep-out
outline-t4-C,2026-12-25,27fa127,sync_branch_t4,global route,0.855,0.000,,4,,,23403,A with the 211 east pins above the SRAM row on Metal3 and Metal5; chosen
t4-01,2026-12-25,ca36910,sync_branch_t4,final,0.866,0.000,0.067,4,0,976202,23403,T4's first full pass: SIGNOFF PASS at the partition; 75.0% local
t4-01,2026-12-25,ca36910,anabatic_sync_t4,final,-0.012,-0.012,0.087,1,0,4407542,118661,T4's first full pass: the top misses setup by 12 ps on one configuration wire to branch 3 (flat +0.004 ns); 66.7% overall on a 2807.52 x 2426.76 um die
ci-12,2026-12-25,487f49e,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI run with T4's chain beside the released levels: 40 of 40 steps pass in 31.9 min; T4's chain (layout of both levels through GDS with layout checks; --early; equivalence; bench coverage and mutants of both configurations) took 23 min
signoff-05,2026-12-25,487f49e,anabatic_sync_t4,final,-0.012,-0.012,0.087,1,0,4407542,118661,clean-clone make signoff in 57.6 min: SIGNOFF PASS at sync_branch anabatic_sync anabatic_sync_eco1 and sync_branch_t4; anabatic_sync_t4 OPEN on its listed setup path; every own check passes (0 failed 1 open)
ci-13,2026-12-25,3a97dee,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI run after T4's records: 40 of 40 steps pass in 33.0 min (31.9 min in ci-12)
t4-02,2026-12-25,a7b91d3,anabatic_sync_t4,final,0.379,0.000,0.104,1,0,4443747,118661,T4's top closed: trees trimmed to the partitions' registers (clk_qtr 0.02 to 0.11 ns after them at slow) and configuration wires buffered again (+0.761 ns); every sign-off check passes bar record (figures of t4-01); 67.2% overall
signoff-06,2026-12-25,5516958,anabatic_sync_t4,final,0.379,0.000,0.104,1,0,4443747,118661,clean-clone SIGNOFF_RECORD=1 make signoff in 58.3 min: SIGNOFF PASS at all five configurations (sync_branch anabatic_sync anabatic_sync_eco1 sync_branch_t4 anabatic_sync_t4) and every own check passes (0 failed 0 open); T4's DEFs identical to those of t4-02; bench of 1643eba
release-1.3-run,2026-12-25,4a267a0,anabatic_sync_t4,final,0.379,0.000,0.104,1,0,4443747,118661,clean-clone make release in 88.7 min: SIGNOFF PASS with --release at all five configurations and release 1.2's hand-off read back; one make signoff step (T4's clock tree check) failed on a race between two make calls over T4's patched copy and T4's hand-off with it; both passed when run alone in the clone; fixed in a54a0f9
ci-14,2026-12-25,6055eb2,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI run with the seed step (each top configuration at seeds 2 and 3; 342 s beside the layout steps) and T4's closed layout: 41 of 41 steps pass in 29.2 min
ci-15,2026-12-25,f4fe5a4,anabatic_sync_t4,final,,,,,,,,clean-checkout CI of f4fe5a4 on this machine: 20 of 41 steps passed in 885 s and the rest failed on no space left on device (about 120 GB of old clean clones under the build cache); the clones were removed and the same commit then passed make release (release-1.3)
release-1.3,2026-12-25,f4fe5a4,anabatic_sync_t4,final,0.379,0.000,0.104,1,0,4443747,118661,release 1.3 cut: clean-clone make release in 94.6 min passes every step: make signoff (29 steps with the seed sweep of 900 runs) and SIGNOFF PASS with --release at all five configurations and both products' hand-off read back; DEFs identical to t4-02 and release 1.2
ci-16,2026-12-26,bcc843c,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI of release 1.3's record commit: 41 of 41 steps pass in 32.7 min (seed step 380 s beside the layout steps); build folder 11 GB
ci-17,2026-12-26,abbd32f,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI with the strict antenna check's cases as a step: 42 of 42 steps pass in 30.8 min
floorplan-02,2026-12-26,fa198ad,anabatic_sync,place,,,,,,,,placed levels on the RTL with ECO 1's registers folded in: 66.7% (8 taps) and 66.5% (T4) on the narrower outlines against 64.6% and 64.3% before; both checks now fail below 66%
mends-01,2026-12-26,0ed3835,sync_branch,final,0.995,0.000,0.069,20,0,1038504,27748,the six mends in one new layout: SIGNOFF PASS in make signoff (5129 s under load); 28 (18) mutants; coverage 100/100; global routing 21 tracks over on 20 edges (2 before) from the narrower east column
mends-01,2026-12-26,0ed3835,sync_branch_t4,final,0.742,0.000,0.069,3,0,979619,23630,T4 partition of 140 rows in the same run: SIGNOFF PASS; 28 (18) mutants; coverage 100/100
mends-01,2026-12-26,0ed3835,anabatic_sync,final,0.378,0.000,0.102,1,0,4667259,136054,the six mends in one new layout: SIGNOFF FAIL on electrical alone (one pin 303.6 fF against 300 fF at slow); 26 (17) mutants; coverage 99.4/99.2; IR 0.199%; global routing 1 track over on 1 edge as before
mends-01,2026-12-26,0ed3835,anabatic_sync_t4,final,0.414,0.000,0.108,294,0,4454532,119774,T4 top on 49.14 um channels: SIGNOFF FAIL on electrical alone (one pin 304.1 fF at slow); global routing 298 tracks over on 294 edges in the channels' east ends; detailed routing clean
ci-18,2026-12-26,0ed3835,anabatic_sync_t4,final,,,,,,,,clean-checkout CI run beside make signoff (so both slow): 34 of its first 36 steps passed in about 150 min; unit_loops (the loop bench lacked last_skipped) and seeds (T4 late_pilots at seed 3) failed and are fixed in 8dbea5a and 12a7d37; its last step was still running at hand-in
mends-02,2026-12-26,b0f66bb,sync_branch,final,0.995,0.000,0.069,21,0,1038504,27748,same layout as mends-01: SIGNOFF PASS in make signoff (5822 s beside CI); 28 (18) mutants; coverage 100/100; global routing still 21 tracks over on 20 edges under the pilot SRAM's south-west corner
mends-02,2026-12-26,b0f66bb,sync_branch_t4,final,0.583,0.000,0.068,2,0,978345,23630,T4 partition of 139 rows (525.42 um): SIGNOFF PASS (5663 s); 28 (18) mutants; coverage 100/100
mends-02,2026-12-26,b0f66bb,anabatic_sync,final,0.380,0.000,0.102,0,0,4667419,136054,routed repair holds drivers within 12% of their capacitance limit: SIGNOFF PASS (2873 s); worst 287.8 fF at slow; IR 0.172%; flat timing +0.379 / +0.039 ns; seed sweep 840 of 840
mends-02,2026-12-26,b0f66bb,anabatic_sync_t4,final,0.651,0.000,0.080,3,0,4451995,119724,T4 top on 56.70 um channels (die 2807.52 x 2366.28 um; 66.2% placed): SIGNOFF PASS (2834 s); worst 271.9 fF; global routing 3 tracks over (298 before); flat timing +0.583 / +0.078 ns
ci-19,2026-12-26,b0f66bb,anabatic_sync_t4,final,,,,3,0,,,clean-checkout CI run beside make signoff (so both slow): 37 of 37 steps pass in 138.8 min
ci-20,2026-12-27,e822f29,anabatic_sync_t4,final,,,,3,0,,,clean-checkout CI alone with an empty HOME: 37 of 37 steps pass in 75.3 min
pullin-01,2026-12-27,ff95d05,sync_branch,final,0.904,0.000,0.075,2,0,1039066,27796,correlator held clear through the reset drain; new layout of both levels: SIGNOFF FAIL on gatesim alone (the status run's gate-level runs gave no verdict within 20 minutes at a load of about 70; alone 223 s and a pass); 28 (18) mutants; coverage 100/100; global routing 2 tracks over (21 in mends-02)
pullin-01,2026-12-27,ff95d05,sync_branch_t4,final,0.764,0.000,0.082,1,0,981934,23666,T4 partition in the same run: SIGNOFF PASS (7754 s under load); 28 (18) mutants; coverage 100/100; IR 0.084%
pullin-01,2026-12-27,ff95d05,anabatic_sync,final,0.309,0.000,0.098,1,0,4680530,136305,SIGNOFF FAIL on levels alone (reads the partition's FAIL); 28 other items pass with its own 24 gate-level runs; 282.3 fF worst at slow; IR 0.127%; flat timing +0.307 / +0.067 ns; seed sweep 840 of 840
pullin-01,2026-12-27,ff95d05,anabatic_sync_t4,final,0.713,0.000,0.102,1,0,4461575,119820,SIGNOFF PASS (3008 s); 245.4 fF worst; IR 0.204%; flat timing +0.713 / +0.097 ns; 66.3% placed and 69.2% routed
ci-21,2026-12-27,ff95d05,anabatic_sync_t4,final,,,,1,0,,,clean-checkout CI beside make signoff with an empty HOME: 37 of 37 steps pass in 147.4 min
gatesim-alone,2026-12-27,ff95d05,sync_branch,final,,,,,,,,signoff run --only gatesim on the clone of make signoff with the machine otherwise idle: 24 of 24 gate-level items pass in 846 s (the status runs that gave no verdict under load included); SIGNOFF PARTIAL by construction
pullin-01,2026-12-27,f8fc6d7,sync_branch,final,0.904,0.000,0.075,2,0,1039066,27796,make signoff again with nothing else on the machine (load at most 36): SIGNOFF PASS (4425 s); gatesim 24 of 24; final DEF the same as at ff95d05
pullin-01,2026-12-27,f8fc6d7,sync_branch_t4,final,0.764,0.000,0.082,1,0,981934,23666,same make signoff: SIGNOFF PASS (4181 s); final DEF the same as at ff95d05
pullin-01,2026-12-27,f8fc6d7,anabatic_sync,final,0.309,0.000,0.098,1,0,4680530,136305,same make signoff: SIGNOFF PASS (2941 s) with levels; flat timing +0.307 / +0.067 ns; seed sweep 840 of 840; every own check passes
pullin-01,2026-12-27,f8fc6d7,anabatic_sync_t4,final,0.713,0.000,0.102,1,0,4461575,119820,same make signoff: SIGNOFF PASS (2939 s); flat timing +0.713 / +0.097 ns; make signoff ended 0 failed and 0 open in 131.7 min
pullin-01,2026-12-27,f8fc6d7,anabatic_sync,handoff,0.309,0.000,0.101,,,,,make handoff and handoff-check in the build of that make signoff: every read-back session passes; read-back slack +0.309 / +0.101 ns at the top and +0.904 / +0.075 ns at the partition; handoff-check-case fails as it must
pullin-01,2026-12-27,f8fc6d7,anabatic_sync_t4,handoff,0.713,0.000,0.102,,,,,make t4-handoff and t4-handoff-check in the same build: every read-back session passes; +0.713 / +0.102 ns at the top and +0.764 / +0.082 ns at the partition; t4-handoff-check-case fails as it must
ci-22,2026-12-27,4b5790a,anabatic_sync_t4,final,,,,,,,,clean-checkout CI with an empty HOME and nothing beside it: 37 of 37 steps pass in 76 min
ci-23,2026-12-27,a551ade,anabatic_sync_t4,final,,,,,,,,clean-checkout CI with an empty HOME and nothing beside it: 37 of 37 steps pass in 54 min
