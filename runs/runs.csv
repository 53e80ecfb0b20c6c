run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sce_tile_place,tile,3_place,1858167,79.5,0,19,,,3891,placed tile; estimated parasitics and ideal clock
sce_tile_cts_1,tile,4_cts,f904ae3,1.7,0,10.0,,,4150,BUFx12f LVT tree with 314 dummy loads; 1064 hold buffers
sce_tile_grt_1,tile,5_1_grt,f904ae3,0.5,0,10.0,0,,4158,no overflow on M2 to M5; 97 more hold buffers
sce_tile_route_1,tile,6_final,f904ae3,11.6,0,-2.8,0,0,4158,flow final report; its one SPEF read shows 17 hold misses at FF that sign-off does not
sce_tile_signoff_1,tile,signoff,f904ae3,11.5,0,6.0,0,0,4158,SIGNOFF FAIL on gatesim alone (top RTL assertions at time 0); the first run also lacked the SRAM models
sce_tile_cts_2,tile,4_cts,f904ae3,10.3,0,9.5,,,4129,scratch try with BUFx4 BUFx8 BUFx12f; heavier and later tree; dropped
sce_tile_cts_3,tile,4_cts,62ec5be,2.8,0,10.0,,,4099,BUFx12f without dummy loads; 931 hold buffers; function SDC at SS +17.9 ps
sce_tile_grt_3,tile,5_1_grt,62ec5be,0.8,0,10.0,0,,4107,no overflow; 115 more hold buffers
sce_tile_route_3,tile,6_final,62ec5be,15.5,0,-1.5,0,0,4107,router clean in seven iterations; flow report again shows 15 hold misses at FF from its one SPEF read
sce_tile_signoff_3,tile,signoff,62ec5be,15.5,0,6.3,0,0,4107,SIGNOFF PASS; power 8.57 mW at TT; IR 0.71%; SLVT 23.9% RVT 62.1%; figures recorded in runs/signoff.csv
sce_top_place_fence,top,3_3_place_gp,62ec5be,,,,,,,exclusive fence on the encoder and output list; region overflow stuck at 1.1636; stopped at iteration 320
sce_top_place_scan,top,3_place,62ec5be,-117.1,-11671,-42.0,,,5800,scan swapped and stitched (36 chains; longest 2170); scan paths relaxed in the flow SDC; ideal clock
sce_top_cts_tap1,top,4_1_cts,62ec5be,-598.3,-627132,,,,,SRAM taps by distance cost; u_membrane_10 tapped on an encoder gated net across the die; stopped in repair
sce_top_cts,top,4_cts,62ec5be,-128.3,-18649,-146.4,,,7744,LVT tree with 816 ps mean insertion at SS; SRAM clocks -81 to +260 ps from the mean; 22152 hold buffers; hold repair incomplete (RSZ-0064)
sce_top_cts_tap3,top,4_1_cts,62ec5be,,,,,,,SRAM taps by Elmore estimate; five SRAMs 156 to 312 ps late; stopped before repair
sce_top_cts_tap4,top,4_1_cts,62ec5be,-282.4,-4092,-171.1,,,,SRAM taps timed in four trials; 12 of 22 SRAMs 7 to 66 ps ahead and 7 up to 246 ps late; hold repair stopped at 13116 buffers (RSZ-0060)
sce_top_grt,top,5_1_grt,62ec5be,,,,4463,,,global route of the sce_top_cts tree on M2 to M7; 4463 congested gcells at iteration 25 around the inner corner where the hub logic spills; stopped in its second round
sce_top_place_hub,top,3_place,668cd85,-19.6,-19.6,,0,,6438,band columns under the notch on the south edge; hub region 44 x 290 um; scratch global route of the placed top with no overflow
sce_top_place_skid,top,3_place,2ad4580,0.0,0,,,,6438,encoder window skid register; placed WNS met at SS with scan and ideal clock
sce_top_cts_macro_tree,top,4_1_cts,668cd85,-238.9,-1101.5,-265.6,,,,tiles and SRAMs on the builder's macro tree; registers 732 to 1120 ps; clock gate enables -763 ps before repair; stopped with RSZ-0060 at 13003 hold buffers
sce_top_cts_branches,top,4_cts,2ad4580,1.8,0,-80.2,,,,own branches for tiles and SRAMs; setup repaired to zero left hold repair 33 buffers for 2562 endpoints (RSZ-0064)
sce_top_cts_2,top,4_cts,2ad4580,4.5,0,5.0,,,,own branches; setup margin 20 then hold with -allow_setup_violations; 6129 hold buffers; tiles +21 to +44 ps from the register mean
sce_top_grt_2,top,5_1_grt,2ad4580,-111.8,-9382,,0,,,no overflow on M2 to M7; worst paths hub reset to spike buffer gate enables and receiver beat registers; incremental repair skipped
sce_tile_recovery,tile,signoff,ad9e340,10.2,0,6.3,0,0,4107,SIGNOFF PASS after leakage recovery before the final report; 8409 swaps; SLVT 3.9% RVT 83.8%; TT leakage 72.8 to 17.5 uW
sce_top_route,top,6_final,2ad4580,-34.4,-395.5,-89.9,0,0,6574,routed M2 to M7; 0 router violations after 8 iterations; flow final report with one SPEF; pad nets renamed (3dfb78a)
sce_top_signoff,top,signoff,3dfb78a,-39.1,-1230,-89.8,0,2635,6574,SIGNOFF FAIL with 22 passed; slack electrical clocks drc equiv rtl crossings record fail; lvs ir routing gatesim mutants levels pass
sce_top_flat,top,flat_timing,3dfb78a,-83.9,-20068,-89.8,,,,flat timing with every tile expanded; func SS setup 889 endpoints; hold at FF 1501 (func) and 1508 (shift) endpoints
sce_top_eco,top,eco,94141c6,3.9,0,5.0,,,,ECO repair by its own timing (128 slew buffers; 1362 hold buffers); incremental detailed route killed for memory; no database
sce_tile_reset,tile,signoff,7eeac5e,10.1,0,5.4,0,0,4116,SIGNOFF PASS 28 checks on the tile with its reset register; RVT 82.3% SLVT 3.8% after recovery; TT leakage 72.5 to 17.7 uW; mutants 27 of 30
sce_top_cts_3,top,4_cts,4ffcc5f,2.0,0,5.0,,,,rebuilt top on the new tile views; tile registers -14 to 0 ps from the register mean at SS; membrane leads 84 to 143 ps; 8627 hold buffers; placement parasitics
sce_top_grt_3,top,5_1_grt,0dc8b52,-113.9,,-147.4,0,,,no overflow; flow report with the tree SDC -158.4 and -194.9; 166 slew misses; a leaf buffer at 575 ps of slew at FF behind a 384 um tree net with 29 loads; hook repair stopped on EST-0104
sce_top_grt_4,top,5_1_grt,66462fc,-158.7,,-176.3,0,,,92 clock nets split after global route; hold repair on global-route parasitics took about 8 s an endpoint on 4565 endpoints and was stopped
sce_top_grt_5,top,5_1_grt,2a4c0d4,-198.9,,-137.0,0,,,encoder change; 89 clock nets split after the tree (M3 estimate); tiles within 10 ps of the register mean; 7775 hold buffers at the tree; 62 more split after global route took setup to -266.0 and hold to -183.2 and were taken out
sce_top_handoff,top,handoff,7eeac5e,,,,,,,hand-off set of the last routed top read back; logs lost with the build machine; figures kept in the integration notes
sce_tile_views,tile,views,7eeac5e,,,,,,,tile views against flat timing on the rebuilt top after its tree: every boundary pin of 16 tiles within 3.1 ps at SS setup and 2.6 ps at FF hold; reset into the tiles +165.7 ps flat
sce_top_rtl,top,rtl,1a0d248,,,,,,,rtl check on a placed top: before 4 of 79 outputs and 1645 registers differ; after flat encoder vectors 79 of 79 outputs and 7208 of 7213 registers proved (5 by random runs)
sce_top_grt_nosplit,top,5_1_grt,1a0d248,-214.5,,-136.1,0,,,scratch: sce_top_grt_5's placement with no clock split after the tree; 7 threads
sce_top_grt_m5split,top,5_1_grt,1a0d248,-242.2,,-196.5,0,,,scratch: sce_top_grt_5's placement with the split judged with M5 (32 nets); 7 threads
sce_top_route_3,top,5_route,2a4c0d4,,,,,,,detailed route of sce_top_grt_5 stopped for time in its first iteration (8258 violations at 90% after 50 minutes on 10 threads)
sce_tile_rebuild,tile,signoff,e400fcb,10.1,0,5.4,0,0,4116,tile rebuilt on a new machine from an empty build folder (make tile-final at 8 threads; 43 minutes to views); SIGNOFF PASS 27 checks; figures equal to sce_tile_reset; own checks pass
sce_top_route_4,top,6_final,e400fcb,-165.9,-24132.2,-120.4,0,,,top rebuilt from an empty build folder at 12 threads; global route equal to sce_top_grt_5; detailed route 80 minutes with 0 violations; flow final report after leakage recovery; 172 slew misses; register clock arrivals at SS spread 593 to 935 ps
sce_top_eco_2,top,eco,3a34d59,0.7,0,5.0,,,,ECO by its own timing (wire load models on new nets): 42 slew buffers, 3308 hold buffers, 1233 resized; 8201 nets routed again to 0 violations; stopped writing the marker file (ODB-0269) so no database
sce_top_clock_gates,top,5_1_grt,e400fcb,-210.2,,-129.7,0,,,scratch global route of the tree: 143 clock gates' registers at 773 to 857 ps mean at SS against 959 ps for the free registers
sce_top_grt_6,top,5_1_grt,2ff20a4,-92.8,-12402.4,-134.6,0,,,clock gates and macro branches padded on the flow's global-route parasitics (1328 gate pads and 306 branch pads); timed in a fresh global route of the result (3 threads): gates lag the free registers by 31.8 ps on average at SS and lead by 22.4 ps at FF; setup against -198.9 ps in sce_top_grt_5
sce_top_route_5,top,6_final,240b553,-79.7,,-104.4,0,0,,clock gates padded after the tree and on global route; detailed route 92 minutes to 0 violations (19.1 GB); flow final report after leakage recovery (before: hold -142.2); 192 slew misses; own cells RVT 63.3 to 89.1% and SLVT 8.5 to 0.7%
sce_top_eco_3,top,eco,240b553,-1.3,-1.3,5.0,,,,ECO by its own timing (wire load models on new nets): 50 slew buffers; 5357 hold buffers on 4813 endpoints; 565 resized after hold; 11194 nets routed again
sce_tile_rebuild_2,tile,signoff,41f43a6,10.1,0,5.4,0,0,4116,tile rebuilt again from an empty build folder (make tile-final at 8 threads; 37 minutes to views); SIGNOFF PASS 27 checks; signoff.csv unchanged; own checks pass
sce_top_eco_4,top,eco,92d698d,-1.3,-1.3,5.0,,,,ECO repair as sce_top_eco_3 (runs of 3cb3ba4 and 92d698d); routes stopped on DRT-1231 at SDFHx1 SE pins in the 2nd optimization iteration (57 and 61 minutes); pin-access search and a free site beside new cells did not prevent it; no database
sce_top_eco_5_first,top,eco,5663e31,-426.9,-24506.2,,0,0,,full-reroute ECO: 6686 hold buffers and 50 slew buffers; 52705 nets routed from kept guides in 91 minutes to 0 violations; ORFS open session applied no dont-use list so 6174 HB delay cells entered (HB1xp67 wire buffers of 274 ps); flow final report
sce_top_eco_5,top,eco,4751385,-169.8,-13425.5,-21.0,0,0,,full-reroute ECO with dont-use cells barred and 23 clock sinks moved to a nearer leaf; 10988 hold buffers; setup repair left -53.1 ps; 50834 nets routed in 119 minutes to 0 violations (23.4 GB); flow final report; 199 slew misses; own cells RVT 91.0% SLVT 1.1% 33.6 uW at TT
sce_tile_signoff_3,tile,signoff,513a8ec,10.1,0,5.4,0,0,4116,signoff on the tile's database of sce_tile_rebuild_2 with the RTL of commit 563e405 (simulation checks arm after eight cycles of reset); SIGNOFF PASS 27 checks (12 cores; 13 minutes); signoff.csv unchanged
sce_top_eco_6_trial1,top,eco,9e0c2f3,0.3,,-24.9,,,,ECO repair by its own timing (no route kept): receiver and output list chains timed without wires; output registers about 60 ps later than measured; last setup repair swapped hold buffers to SLVT; route stopped after 70 minutes
sce_top_eco_6_trial2,top,eco,9e0c2f3,-94.4,,0.3,,,,trial (TOP_ECO_TRIAL=1) of uncommitted edits that went into 8702ef7 without mode leaves: branches timed with wires; output list by mode head at +31.8/+38.6 ps SS/FF; m_axis_tready paths miss setup with the hold buffers they need
sce_top_eco_6,top,eco,8702ef7,-5.1,0,0.3,,,,ECO repair by its own timing: receiver +22.4/+3.5 ps and output port registers +34.2/+21.1 ps from the register mean at SS/FF; flags -23.6/+15.2; 384 flow hold buffers removed and 1692 added; 46 scan output repeaters; 16 slew nets left; route started (no sign-off yet)
sce_top_fix_trial1,top,fix,ee414ef,-15.5,-50.5,1.1,,,,fix stage by its own timing on the ECO database of sce_top_eco_6 (no route): 95 surplus hold buffers removed; 60 repeaters on long slow nets; 59 hold buffers; 37 slow clock pins left
sce_top_fix_trial2,top,fix,ee414ef,-6.6,-33.8,1.5,,,,as trial1 with 4 slow clock nets split: 950 hold buffers; 5 slew pins left; its incremental route stopped on DRT-1231 in the 2nd optimization iteration (no database)
release_1_0_tile,tile,6_final,280dc1a,10.1,0,5.4,,0,7096,clean clone with an empty build folder; make signoff; SIGNOFF PASS 27 passed; scan shift and reset pass; RVT 82.3% SLVT 3.8%; identical to the working build
release_1_0_top,top,eco,280dc1a,-83.4,,-23.3,,0,325762,clean clone; route and ECO bit for bit as the working build; SIGNOFF FAIL 22 passed (open slack electrical clocks; parasitics power ir on stale pending rows; levels on the tile GDS merged again); hand-off read back within 0.32 ps
sce_tile_route_probe,tile,probe,6f54aa3,,,,,0,,scratch incremental routes of the routed tile with 118 inserted buffers: DRT-1231 at 3 and 8 threads with and without recovery; no violation with the nets that end on a pin away from its access point stripped too (route_prep.tcl); full reroute in the same session after the stop also clean
rebuild_3_top,top,eco,6f54aa3,-78.6,,-23.3,0,,,top rebuilt from an empty build folder on a replaced machine (12 threads): 5_1_grt.odb and routed 6_final.odb with the release sha1 sums; ECO final report setup -78.60 ps hold -23.34 ps 158 slew as in the release run
rebuild_3_tile,tile,signoff,6f54aa3,10.1,0,5.4,0,0,7096,tile rebuilt from an empty build folder on a replaced machine (make tile-final at 8 threads; 45 minutes to views); SIGNOFF PASS 27 checks with signoff 1.6d; signoff.csv unchanged; own checks pass
sce_top_fix_route_1,top,fix,9ade003,-6.6,,1.5,,,,fix stage on the rebuilt ECO database: repair as the trials; 3362 changed and 18386 split-pin nets stripped; incremental route passed its 2nd iteration (958 violations) with no DRT-1231; session ended in the 3rd; no final report
sce_top_close_trial,top,close,a2f6e44,-6.6,,1.5,,,,close stage's script by its own timing on the rebuilt ECO database (TOP_FIX_TRIAL=1; no route): one encoder register clock pin moved from a trunk net to a leaf buffer 5.3 um away; its two nets left out of the SPEF; fix repair as before (95 surplus hold buffers)
sce_top_close_trial_keep0,top,close,a2f6e44,-6.0,,1.5,,,,as sce_top_close_trial (fix.tcl alone) with TOP_FIX_HOLD_KEEP=0: 96 surplus hold buffers removed; stream input endpoints still miss
sce_top_close_trial_keep20,top,close,a2f6e44,3.0,,3.0,,,,as sce_top_close_trial (fix.tcl alone) with TOP_FIX_HOLD_KEEP=-20: 98 surplus hold buffers removed and 1288 hold buffers added (1287 in the fix stage); no slew miss; setup and hold met by its own timing
sce_top_fix_route_2,top,fix,596eb68,-190.4,,-25.0,,0,,fix stage (first version) to the end of its route on the rebuilt ECO database: incremental route ended after 7 iterations with 0 violations and no DRT-1231; final report before recovery setup -190.41 hold -24.98 52 slew; setup misses in two encoder words through a repeater that took every load of its net and was legalized 65 um from its driver; stopped in the final report
sce_top_fix_route_3,top,fix,a981115,-70.2,-203.3,-25.5,,,325762,fix stage second version on the rebuilt ECO database: repair +3.0/+3.0 ps by its own timing before and after legalization; incremental route ended with 0 violations; signoff: setup -70.2 ps SS on 26, hold -25.5 ps FF on 318, 51 slew pins SS, clock slew TT met, port register skew 57.6 ps SS; scan shift and four-state reset pass; Vt RVT 91.9% SLVT 0.5%; flat timing setup -70.2 SS hold -26.3 FF
sce_top_fix_route_4,top,fix,1e18e1f,-11.0,-66.9,-6.6,,,325762,fix stage third version (repeaters and clock copies beside a tile across the wire; no copy on the receiver port branch parent net) on the kept ECO database: repair +3.1/+3.0 ps by its own timing; 520 cells legalized; incremental route ended with 0 violations; signoff: setup -11.0 ps SS on 12, hold -7.0 ps SS on 15 and -6.6 ps FF on 16, 23 slew pins SS, clock slew TT met, port register skew 53.5 ps SS on 40; scan shift and four-state reset pass; Vt RVT 91.5% SLVT 0.6%; flat timing setup -11.0 SS hold -7.0 SS -8.7 FF
sce_top_close_1,top,close,1e18e1f,-7.7,-18.6,-0.2,,,325762,fix stage second pass (make top-close) on the fix database of sce_top_fix_route_4: 4 repeaters, own timing +3.0/+3.1 ps, route 0 violations; signoff --only slack,electrical,clocks (not a full sign-off): setup -7.7 ps SS on 4, hold -0.2 ps FF on 1, 3 slew pins SS, port register skew 54.3 ps SS on 55
sce_tile_budgets,tile,signoff,c9abfd2,10.1,0,6.0,0,0,7096,tile built from an empty build folder on a replaced machine with mem_ budgets for a 60 to 140 ps membrane lead (write max 380 ps; read min 50 ps); make tile-final at 8 threads in 44 minutes; SIGNOFF PASS 27 checks; own checks pass; RVT 81.9% SLVT 3.6%
sce_top_grt_7,top,5_1_grt,c15355d,,,,,,,top on the new RTL and tile views from synthesis at 12 threads; global route stopped on FLW-0978: u_membrane_3 lead 58 ps (branches 35 and 42 ps late against the tree's estimate)
sce_top_grt_8,top,5_1_grt,7ad6595,-29.6,-500.2,-49.8,0,,,top on the new RTL and tile views with the tree aiming membrane macros 130 ps ahead (121 to 139 ps at the tree); global route pads them to 93 to 107 ps; 4013 hold buffers at the tree
sce_top_route_6,top,6_final,7ad6595,-32.4,,-43.9,0,0,,top on the new RTL and tile from an empty build folder at 12 threads; detailed route 88 minutes to 0 violations (18.8 GB); flow final report after leakage recovery (before: hold -46.5); 89 slew violations; own cells RVT 93.7% SLVT 0.6%
sce_top_eco_7,top,eco,7ad6595,-25.8,,-13.0,0,0,,ECO on sce_top_route_6: repair -10.4/+5.0 ps by its own timing; 4103 cells legalized; 51110 signal nets routed again from their guides to 0 violations (21.8 GB); ECO final report after recovery 60 slew violations; own cells RVT 94.0% SLVT 0.8%
sce_top_fix_route_5,top,fix,7ad6595,-8.2,-31.4,-3.9,,,325762,fix stage on sce_top_eco_7: repair +3.5/+3.0 ps and 0 slew by its own timing; 473 cells legalized; 959 nets routed again to 0 violations; final report -8.6/-3.9 ps, 0 slew; signoff --only slack,electrical,clocks: setup -8.2 ps SS on 7, hold -3.9 ps FF on 4, no slew miss, port skew 66.0 ps SS on 1 (u_sequencer/step_busy); full sign-off not run
sce_top_flat_2,top,flat_timing,7ad6595,-8.5,-15.9,-4.7,,,,flat timing on the fix database of sce_top_fix_route_5: func SS setup 3 endpoints; hold at FF 35 (func) and 39 (shift, -7.3 ps); hold at SS met
sce_top_fix_route_5_full,top,signoff,d2f0fbf,-8.2,,-3.9,,0,325762,full signoff -j 8 without --record on the fix database of sce_top_fix_route_5 (72 minutes): 27 passed; open slack and clocks (port skew 66.0 ps on step_busy); record failed only for want of --record; DRC 658 windows no judged marker; LVS; IR VDD 0.88% VSS 0.86%; power 246.1 mW (estimate)
sce_top_fix_route_6,top,fix,f5d3bcf,-8.8,,-2.1,,,325762,fix stage again on sce_top_eco_7 with step_busy reclocked (-66.4 to -33.7 ps SS) and margins 10/6 ps plus 12 ps on stream and scan input hold: repair +10.3/+6.0 ps by its own timing; 927 cells legalized; 1864 nets and 18983 kept nets routed again to 0 violations; final report -2.33/-2.07 ps; signoff --only slack,electrical,clocks: setup -8.8 ps SS on 35 (m_axis_tready), hold -2.1 ps FF on 3, 1 slew pin, clocks met
sce_top_close_2,top,close,f5d3bcf,-2.3,-2.3,0.8,,,325762,fix stage second pass (make top-close) on sce_top_fix_route_6 with port budgets from sign-off's reference (close.sdc): 3 surplus hold buffers off the m_axis_tready trunk; repair +10.1/+6.0 ps; 167 cells legalized; 339 nets and 18970 kept nets routed again to 0 violations (65 minutes, 21.7 GB); signoff --only slack,electrical,clocks: setup -2.3 ps SS on 1 (s_axis_tvalid to u_receiver/spare_beat[21]); hold, slew, clock slew and port skew met
sce_top_swap_1,top,swap,f5d3bcf,1.3,0,0.8,,0,325762,threshold voltage swaps (make top-swap) on sce_top_close_2 with close.sdc: 1 path under 5 ps; u_receiver/_4653_ AO21x1 R to L (+6.8 ps by its own timing); final report recovery 23 cells; signoff -j 10 --record: SIGNOFF PASS 29 passed (setup +1.3 ps SS, hold +0.8 ps FF, port skew 23.6 ps, IR 0.88%/0.86%, DRC 658 windows); own checks pass (scan shift 36 chains, reset, Vt RVT 94.3% SLVT 0.6%); hand-off read back within 0.32 ps on 916 figures per corner
sce_top_flat_3,top,flat_timing,f5d3bcf,-10.3,-13.7,-6.2,,,,flat timing on sce_top_swap_1 with sign-off's SPEF of both levels: func SS setup 2 endpoints (step_error and step_overflow outputs); hold at FF 1 endpoint in both modes (m_axis_tready to skid_valid); port paths only, counted from flat timing's reference 21 ps later at SS than the top registers' mean
