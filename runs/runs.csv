level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
sme_partition,partition_place_1,detail_place (failed),-73.3,-6006.5,-8.0,,,8659,56716,8b2ee4e,endcaps in hard hold strips (DPL-0033); timing of the failed database with ideal clocks
sme_partition,partition_idft_width,synth (IDFT_WIDTH 10),,,,,,6958,46342,8b2ee4e,RTL copy with IDFT_WIDTH 10
sme_partition,partition_idft_width,synth (IDFT_WIDTH 11),,,,,,7324,49386,8b2ee4e,RTL copy with IDFT_WIDTH 11
sme_partition,partition_idft_width,synth (IDFT_WIDTH 12),,,,,,7594,51327,8b2ee4e,committed RTL
sme_partition,partition_place_2,detail_place (failed),-21.8,-266.6,-7.9,,,8653,56932,8b2ee4e,setup repair after placement buffering; endcaps of the mirrored macros in hold strips (DPL-0033)
sme_partition,partition_place_3,place checks (failed),-28.8,-463.0,-8.7,,,8682,56919,168828c,16340 supply pins of added cells on no net; timing of the database legalized by hand; RTL of 8b2ee4e (IDFT_WIDTH 12)
sme_partition,partition_place_4,place,-24.1,-280.5,-9.0,,,8682,56902,e1540d5,all placement checks pass; 53% utilization; SLVT 16.4%; RTL of 8b2ee4e (IDFT_WIDTH 12)
sme,top_place_1,place checks (failed),,,,,,75715,,e1540d5,first top runs: lsort error in macro placement; PSM-0025 on a grid without supply pins; partition views from the third partition run; RTL of 8b2ee4e (IDFT_WIDTH 12)
sme,top_place_2,global_place,-501.9,-259491.7,-7.2,,,77780,,819f8c2,timing at global placement before repair; flow-mode scan_en and scan_in paths dominate; setup repair unfinished; RTL of 8b2ee4e (IDFT_WIDTH 12)
sme_partition,partition_place_5,place,47.8,0.0,-8.9,,,6623,36137,2caaba3,RTL of 9c6c915 (IDFT_WIDTH 10) from the repository; ideal clocks; SLVT 8.6%; 51% utilization; a first database on 18062c9 gave -47.7/-836 and was replaced when the RTL changed
sme_partition,partition_cts_1,cts,35.1,0.0,9.2,,,7001,39632,2caaba3,own clock tree on the fifth placement; insertion delay 244 to 278 ps estimated on M5; 2313 hold buffers at a 10 ps margin; B0 work list 281 of 1189
sme_partition,partition_grt_1,global_route,7.0,0.0,10.0,0,,7010,39752,2caaba3,0 overflow on M2 to M6 (16.6% usage); 118 hold buffers; estimated from the global routes
sme,top_place_3,place,-66.3,-570.2,-7.5,,,77775,28630,1552cee,RTL from the repository; views of the fourth partition placement (RTL of 8b2ee4e); working SDC with the crossing pattern and scan relaxation and reset input delays; checks pass; worst paths rpt_tready into the report buffer control and the reset synchronizer to smp0_tready
sme,top_place_4,place,-46.5,-304.5,-7.4,,,64167,28635,e2c5989,RTL of 9c6c915; views written from the partition clock-tree database of the same RTL (116.5 um); working SDC; checks pass; all 15 failing endpoints start at rpt_tready
sme,top_cts_1,cts,-77.7,-1903.7,5.0,,,,33343,e2c5989,own tree on the fourth top placement; partition pins 228 to 261 ps; balanced registers 435 to 553 ps (mean 477); port branch 323 to 405 ps; 3519 hold buffers at a 5 ps margin; placement parasitics; working SDC
sme,top_place_5,place,2.6,0.0,-7.3,,,64155,28512,807d7e7,committed SDC; views of the partition clock-tree database; checks pass; SLVT 5.0%; widest channel 11.37 um; floorplan check misses only the 2.30 aspect
sme_partition,partition_route_1,detail_route (stopped),,,,0,5149,7010,39752,2caaba3,stopped in the third router pass with the session; 17065 then 5251 markers after the first two passes
sme,top_cts_2,cts (stopped),,,,,,,,e902842,mean-arrival reading of the SDC after the tree stalled on multicycle exceptions from a clock; placement of 807d7e7
sme,top_cts_3,cts,-0.5,-0.8,4.0,,,,,e902842,register tree with the partition's settings; 1661 hold buffers; partition pins 228.6 to 261.5 ps; registers 475 to 560 ps; placement parasitics
sme,top_cts_4,cts,-22.3,,4.9,,,,,5d5079b,placed symmetric trunk; partition pins 246.5 to 248.4 ps; registers 438 to 488 ps; port branch mean 300 ps; 1657 hold buffers; placement parasitics
sme,top_place_6,place,2.6,0.0,-7.3,,,64167,,5d5079b,placement by make from the repository; partition views of the partition global-route database with its tree and placement parasitics; checks pass
sme,top_cts_5,cts,-22.3,,4.9,,,,,5d5079b,placement top_place_6; early port branch; worst path rpt_tready into the report output registers clocked at 257 ps; 1653 hold buffers
sme,top_cts_6,cts,-0.9,,4.8,,,,,5d5079b,port registers on the builder's tree; registers 396 to 519 ps; port registers 462 to 598 ps; 3116 hold buffers
sme,top_cts_7,cts,0.4,,4.9,,,,,c6b2cd4,port registers on their own branch; each group delayed to the register mean; partition pins 246.5 to 248.4 ps; registers 438 to 488 ps; port registers 453 to 467 ps; 1510 hold buffers; placement parasitics
sme_partition,partition_grt_2,global_route,7.4,0.0,,0,,7011,,51bb39e,layer adjustments 0.55 / 0.40 / 0.20; M2 44.8% and M3 33.7% usage; 129 hold buffers
sme_partition,partition_route_2,detail_route (stopped),,,,0,1434,7011,,51bb39e,markers 15529 4490 3673 2153 1592 1434 after passes 0 to 5; 1102 on the gated entry trees' root nets of the PUCCH buffer with the trunk rule
sme,top_grt_1,global_route,-7.4,-7.4,,0,,,,c6b2cd4,30 extra iterations before no overflow (23 min); 202 hold buffers; partition views of the partition global-route database
sme,top_route_1,detail_route,,,,0,3,,,c6b2cd4,9801 markers after the first pass; 3 rectangle-only markers on one double-width trunk net after 64 passes; 69 min on six threads
sme_partition,partition_cts_2,cts,35.1,0.0,9.2,,,6832,,02e6b5b,trunk rule on 30 ungated trunk nets (117 before); 2313 hold buffers
sme_partition,partition_grt_3,global_route,7.7,0.0,,0,,,,02e6b5b,111 hold buffers; M2 44.6% M3 33.5%
sme_partition,partition_route_3,detail_route (stopped),,,,0,53,,,02e6b5b,markers 11253 1794 1477 335 194 138 110 88 58 58 55 53 53 after passes 0 to 12; the rest on double-width trunk nets and leaves beside them
sme,top_final_1,final,9.1,0.0,,,3,,,f0d5ec4,flow report on extracted parasitics; flow's own drop estimate 5.63% with the platform's feed points
sme,top_signoff_1,signoff,,,-5.8,,3,,,f0d5ec4,first whole run: setup met everywhere; hold -4.6 (SS) -5.8 (FF) ps; removal -41.8 ps in shift; slew on test_mode; no GDS for drc lvs power ir; see runs/top_signoff_1.rst
sme,top_checks_1,own checks,,,,,,4673,31735,f0d5ec4,SLVT 8.3% pass; channels 11.37 um pass; hold-buffer share 2.77% pass; B0 work list 1167 against 952 fail (extracted parasitics)
sme_partition,partition_route_4,detail_route (ten passes),,,,0,55,,,e2749f5,markers 11253 1794 1477 335 194 138 110 88 58 58 55; 54 rectangle-only at width steps of pin joints on M2 M4 M5
sme_partition,partition_route_5,detail_route (ten passes),,,,0,18,,,37d22de,trunk width doubled only from M5 up; markers 10426 1239 986 86 35 34 18 18 18 18; 18 rectangle-only on M5 at six points
sme_partition,partition_signoff_1,signoff,24.4,,-2.2,,18,6062,39745,37d22de,first whole run: fail on structure (config; passes after); slack (hold -2.2 ps FF 4 endpoints); routing (18 M5); drc (5 M5); lvs ir power bench gatesim mutants rtl equiv pass; see runs/partition_signoff_1.rst
sme_partition,partition_checks_1,own checks,,,,,,6062,39749,37d22de,SLVT 10.4% pass; outline 116.5 square 53.7% pass; insertion 257.1 ps pass; hold-buffer share 2.92% pass; B0 work list 378 against 1192 pass; scan shift 8 chains pass
sme,top_signoff_2,signoff,1.8,,-43.0,,3,4673,,37d22de,with GDS and final partition views: lvs and power pass; hold -43.0 ps SS through the views; drc 20 trunk markers; ir VSS 3.70%; see runs/top_signoff_2.rst
sme,top_checks_2,own checks,9.1,0.0,-30.6,,,4673,31735,37d22de,flat timing setup +9.1 hold -30.6 (SS) -6.7 (FF) func; -79.8 shift removal; insertion 478.0 ps pass; B0 work list 1254 against 952 fail; scan shift 9 chains pass
sme,top_timing_3,signoff (slack clocks electrical corners),1.8,,-5.8,,,,,a970b50,corrected partition views (SPEF read back): hold -4.6 SS -5.8 FF; removal -41.8 shift; B0 work list 1179 against 952
sme,top_power_2,signoff (power ir),,,,,,,,a970b50,partitions at 24.81 mW each from their own run: 117.27 mW; IR VSS 4.32% VDD 3.33% against 1.5%
sme,top_eco_trial,eco (trials),,,,,,,,e015a73,repair of the routed top: new session broke routing twice (742235 and 774400 markers then a crash); in the routing session pass 0 gave 10761 markers like a first route; stopped
sme_partition,partition_cts_2,cts (trial),,,,,,,,ca99d46,hold margin 20 ps after the tree: 4877 endpoints and 6367 hold buffers against 1812 and 2313 at 10 ps; stopped in global route; margin back to 10 ps
sme_partition,partition_routed_repair_trial,route repair (trial),24.4,,-2.2,,,,,411b59d,103 hold buffers for 104 endpoints under 6 ps; 206 nets rerouted; stopped in the first router pass at 334952 markers (30%) to free memory
sme,sme.mutants_before,function (lock design bench coverage mutants),,,,,,,,ca99d46,mutants 28/30 and 18/20; survivors 9 19 91 98; see runs/mutant_survivors.rst
sme_partition,sme_partition.mutants_before,function (lock design bench coverage mutants),,,,,,,,ca99d46,mutants 26/30 and 16/20; survivors 4 13 16 18 102 104 105 109
sme,sme.mutants_after,function (lock design bench coverage mutants),,,,,,,,5a82676,mutants 29/30 and 18/20; survivors 9 91 98 with written reasons; bench 14 of 14
sme_partition,sme_partition.mutants_after,function (lock design bench coverage mutants),,,,,,,,5a82676,mutants 29/30 and 17/20; survivors 4 102 104 109 with written reasons
sme_partition,partition_place_6,place cts grt (stopped),-23.0,,,0,,,,473cf7e,slew margin 35%: placement +5.6 ps against +47.8; after the tree +1.2; global route -23.0 before repair; 1687 hold endpoints under 16 ps; stopped for the RTL change and the margin dropped in the partition
sme,leak_synth_1,synth (fc55890),110.4,,,,,36606,28228,fc55890,top without the leakage correction; final partition views; register-to-register slack at SS with ideal clocks and no wires; see runs/leak_synth_1.rst
sme,leak_synth_1,synth (3efce40),119.1,,,,,36903,30573,3efce40,leakage correction with 17-bit energies and four Booth digits a cycle; the first version with 34-bit energies gave 33339 cells
sme,flat_timing_cause,flat timing (analysis),,,-30.6,,,,,37d22de,flat mean clock arrival 383.6 ps (top registers 415.1; partition registers 376.2) against 415 ps with the partitions as blocks; port budgets moved 39 ps; top registers now balanced to the partitions' mean
sme,top_grt_2,place cts grt (trial),0.09,0.0,10.0,0,,,,411b59d,test_mode tree at placement; top registers 403.1 ps against the partitions' mean 410.9; port groups within 19.2 ps at both corners; partition clk pins 243.8-245.7 ps at default width; 3092+334 hold buffers at 10 ps
sme,report_bench_before,function (lock design bench),,,,,,,,36579a8,bench 14 of 15; reset_pulse fails on rpt_tvalid after a short core reset; see runs/report_and_sample_reset.rst
sme,report_fix_func,function (lock design bench coverage mutants),,,,,,,,fda41e9,bench 15 of 15; mutants 28/30 and 18/20; survivors 9 19 91 98
sme,ready_bench_before,function (lock design bench),,,,,,,,7c4518a,bench 14 of 15; reset_pulse fails on the sample refused in cycle 6
sme,resetport_func,function (lock design bench coverage mutants),,,,,,,,92ef8aa,bench 15 of 15; mutants 28/30 and 17/20; survivors 9 19 91 98 112; 103 proved equivalent
sme_partition,resetport_partition_bench,function (lock design bench),,,,,,,,92ef8aa,bench 14 of 14 through dut.u_part0 to u_part3
sme,resetport_func_2,function (lock design bench coverage mutants),,,,,,,,e376057,bench 15 of 15; coverage 98.8% / 98.5%; mutants 28/30 and 18/20; survivors 9 19 91 98
sme_partition,resetport_partition_bench_2,function (lock design bench),,,,,,,,e376057,bench 14 of 14 through dut.u_part0 to u_part3
sme,resetport_func_3,function (lock design bench coverage mutants),,,,,,,,2f4445f,merge of main; bench 16 of 16; coverage 98.8% / 98.6%; mutants 28/30 and 18/20; survivors 9 20 91 100
sme_partition,resetport_partition_bench_3,function (lock design bench),,,,,,,,2f4445f,merge of main; bench 14 of 14 through dut.u_part0 to u_part3
sme,register_names_1,synth,,,,,,36633,28435,c80d47e,register names kept (no state recoding or merged registers; arrays by word); rtl passes on the synthesized netlist; std-cell area 3784.0 against 3752.5 um2
sme_partition,register_names_1,synth,,,,,,6084,36526,c80d47e,rtl passes on the synthesized netlist (4 points on random runs as before); std-cell area 5224.6 against 5181.4 um2
sme_partition,register_names_1,place,73.4,0.0,-9.7,,,6668,,c80d47e,ideal clocks; 50.8% utilization; floorplan check passes; chains of 808 and 809 flops; scan outputs buffered by the stitch
sme,top_scan_order_1,place,1.7,0.0,-7.0,,,64174,,c80d47e,chains through u_part0 to u_part3 then own flops; equiv structure crossings and rtl pass on the placed database; scan shift 9 of 9; floorplan check misses only the 2.30 aspect
sme,top_scan_order_1 (reference),place,6.6,0.0,-7.3,,,64155,,c80d47e,same flow and views with the synthesis script of ca99d46
sme,top_grid_1,signoff (power ir) on a trial database,,,,,,,,c28d928,grid of top_route_1's database rebuilt by the top_pdn.tcl of c28d928 and bumps as 16 um pads: IR VDD 0.90% VSS 0.74% against 1.5% (top_power_2: 3.33% and 4.32%); 117.30 mW; own OpenROAD session splits the old drop by cause
sme,top_floorplan_1,place,13.3,0.0,-8.3,,,64254,29105,a6d952b,outline 520.853 x 260.82 um (2.00:1 and 135849 um2) with a 138.24 um strip; history macros in two columns facing the tracker at the die centre; grid of c28d928; 48% utilization; widest channel 11.37 um; placer congestion 1.055; floorplan check and place checks pass; own IR session 0.87% VDD 0.70% VSS
sme,ci_function_1,function (lock design bench coverage mutants),,,,,,,,3df1470,CI function half on a fresh clone with empty HOME in 7 min 44 s at 6 threads: bench 16 of 16; coverage 98.84% / 98.58%; mutants 93.3% / 90% (survivors 9 20 91 100 each with a written reason)
sme,ci_dry_run_2,ci (function and flow halves),,,,,,,,1196a4a,fresh clone empty HOME: ci-function 7 min 44 s at 6 threads and ci-flow 17 min 8 s at FLOW_CORES=6; every step passes
sme_partition,partition_route_6,route (final and views),67.4,0.0,8.2,0,0,7262,42378,3df1470,make partition-views from an empty build at 8 threads in 1 h 7 min; markers by pass 6016 934 604 8 2 1 1 0; hold buffers 2884 (tree) and 1471 (GRT); routed repair found hold at least 6 ps and kept the routing; mean register arrival 172.41 ps at SS
sme_partition,partition_signoff_2,signoff (whole run),67.4,0.0,8.2,0,0,6314,37047,7c96008,SIGNOFF PASS with --record (runs/signoff.csv); after the patch fix to the routed repair stage and the leakage assertion removal; IR 0.30% VSS 0.28% VDD; 25.9 mW
sme_partition,partition_checks_2,own checks (final),,,,,,,,3114da6,slvt 13.7%; utilization 54.8%; insertion 262.1 ps; hold-buffer share 5.03%; B0 work list 101 of 1271; scan shift 8 of 8 (6506 flops); every check passes
sme_partition,partition_b0_1,b0 eco and b0 sign-off (fails electrical),58.9,0.0,3.2,,0,6354,42715,3114da6,365 added or resized of 1271 cap; slew 871 pins over 100 ps to 0 placed and 12 routed (-4.7 ps); hold +3.2 ps at FF with 10 ps uncertainty; router ended at 567 markers that the sign-off routing check does not find (routing drc lvs frozen equiv slack pass); electrical fails on 12 pins at up to 104.7 ps; hold-buffer share 5.00%
sme,top_route_7,global route,0.2,0.0,16.0,0,,66396,30506,0608677,top rebuilt on partition_route_6 views: placement +3.4 ps with 8 far scan-out ports buffered at the pin; CTS trunk 266.6-268.6 ps and top registers 420-527 ps; 4049 hold buffers (tree) and 1762 (GRT); setup -38.5 ps after the tree and +0.19 ps after the GRT repair
sme_partition,partition_b0_2,b0 eco (10% slew margin),54.7,0.0,2.5,,,,,bf5ba50,709 added or resized of 1271; routed 17 pins over 100 ps (worst 101.9 ps) against 12 (104.7 ps) at 5%; a second round on the extracted routing is needed
sme,top_signoff_3,signoff (without bench coverage mutants drc gatesim),-71.2,,9.6,0,,5608,30495,021a985,fails slack (scan_out[3] output setup -71.2 ps func SS) clocks (u_smp0_ready skew 59.2 ps at SS) rtl (14 noise_log registers: pattern register merged into ROM read) goals (die 136655 um2); electrical routing ir (VSS 0.74% VDD 1.17%) lvs levels pass; 122.3 mW
sme,top_checks_3,own checks (final),,,,,,,,021a985,slvt 8.8%; channels pass; insertion 505.6 ps; hold-buffer share 7.66%; B0 work list 99 of 1234; flat timing hold +10.7 SS +0.3 FF in both modes and setup -83.9 ps on scan_out[3] and -9.3 ps on partition 0 scan inputs in func mode; xcheck 20 outputs 0 unknown
sme,ci_full_3,ci (.ci/run),,,,,,,,1f12a41,fresh clone with empty HOME and only PATH: make ci passes in 17 min 46 s
sme,top_signoff_3_drc,signoff (drc gatesim),,,,,0,,,021a985,drc passes (287 of 1431 windows drawn; 407533 markers in 21 unjudged stock rules); gatesim 24 of 24
sme,top_route_8,route (routed repair with port groups),2.3,,7.6,0,0,,30573,aecb20a,"rebuild for the four misses of top_signoff_3: -nordff synthesis, edge channels 8.64 um (die 135,750 um2), chains end 36 to 39 um from their scan outputs, port groups set again on the extracted routing; 2,122 + 1,351 hold buffers"
sme,top_signoff_4,signoff (every check),-34.1,,7.5,0,0,5603,30562,939e3c6,"rtl clocks goals drc gatesim mutants ir pass (port skew 38.9 ps); fails 8 macro pins left open by the router (lvs routing parasitics), slew 159.2 ps on one 36-load net, setup -34.1 ps scan_in[1] to partition 0 in func mode"
sme_partition,partition_b0_3,b0 eco round on the extracted routing and b0 sign-off (fails record only),54.7,0.0,2.5,,0,6393,43045,e7bbe9b,one round on the extracted routing of partition_b0_2 buffered 4 nets with 6 cells and rerouted 10 nets; 715 added or resized of 1271 cap; routed 0 pins over 100 ps (worst 94.5 ps at SS) against 17 (101.9 ps); every b0 sign-off check passes but record (run without --record); hold-buffer share 4.97%
sme_partition,partition_b0_4,b0 eco in the main build and b0 sign-off --record,54.7,,2.5,,0,6393,37047,e7dcb57,"SIGNOFF PASS sme_partition_b0 with --record: 715 of 1,271 cells, worst slew 94.5 ps, IR 0.30%, 26.0 mW"
sme,top_route_9,route (single-cycle scan paths; routed repair buffers missed macro pins and repairs slew),6.3,,3.7,0,0,,30573,39ec38a,"router missed 1 macro pin, buffered; 3 single-register port groups moved; 34 cells added in the routed repair"
sme,top_route_10,route (routed repair with the far-register clock buffer and a second slew repair),6.3,,3.7,0,0,,30573,9aaae04,"routed repair on top_route_9's detailed routing: 1 macro pin buffered, part_rst_n[0] clock buffered, 35 cells added; one net from a scan flop to a hold buffer stays at 162.4 ps"
sme,top_checks_4,own checks (final),,,,,,,,9aaae04,"slvt 8.1%; channels pass (10.44 um); insertion 533.0 ps; hold-buffer share 7.64%; B0 work list 196 of 1239; flat timing func setup +6.2 and hold +3.7 ps, shift hold -7.0 ps at SS on the core reset synchronizer (fails); xcheck 20 outputs 0 unknown; scan 9 of 9 (32,425 flops)"
sme,top_signoff_6,signoff (every check),4.8,,3.7,0,0,5603,30562,9aaae04,"fails only electrical: 2 pins of one net from a scan flop to a hold buffer 21 um away at up to 162.4 ps; slack clocks rtl lvs routing ir drc gatesim mutants goals pass; port skew 40.3 ps; IR 0.74% / 0.90%; 122.3 mW"
sme,ci_full_4,ci (.ci/run),,,,,,,,0609c0e,"fresh clone with an empty HOME and only PATH: make ci passes in 11 min 25 s"
sme,top_route_11,route (routed repair: driver-side slew buffer; reset inputs asked 15 ps more hold),6.3,,3.7,0,0,,30573,9125a1f,"routed repair on top_route_9's detailed routing: 1 macro pin buffered, 38 cells added, 73 nets rerouted, 0 DRT violations; database lost with its machine"
sme,top_signoff_7,signoff (cut off),,,,,,,,9125a1f,"stopped before its verdict; 24 checks had printed PASS, electrical 13 of 13 among them; no record"
sme,top_checks_5,own checks (cut off),,,,,,,,9125a1f,"flat timing passes: func setup +6.2 hold +3.7 ps; shift hold +11.0 ps at SS, +3.7 ps at FF; xcheck passes; other checks cut off"
sme,top_b0_1,b0 first round (failed),-51.5,,,,,,,9125a1f,"521 pins over 100 ps; 798 slew buffers in 503 nets, 42 resized, 20 hold buffers; setup repair stopped by GRT-0703 in buffer removal"
sme,ci_full_5,ci (.ci/run),,,,,,,,d10e0ae,"fresh clone with an empty HOME and only PATH: make ci passes in 17 min 34 s, beside the release run"
sme,release_1,make -j2 signoff from an empty build folder (stopped),4.5,,3.9,0,0,,30573,1e0316d,"partition A0 and B0 rebuilt with figures equal to their rows and SIGNOFF PASS both; top rebuilt to GDS (routed repair 32 added, 1 resized, 63 nets, 0 DRT violations); the top's sign-off printed PASS for 27 checks and was stopped before drc, mutants, goals, levels and record to rerun it with --record (top_signoff_8, not finished at this commit)"
sme,top_b0_2,b0 first round and extracted rounds (failed),-42.7,,-1.1,,,,,1e0316d,"first round 824 added, 56 resized, 17 moved, 1443 nets; routed: setup -42.7 ps at SS, hold -1.1 ps at FF on 2 endpoints, 19 pins over 100 ps; extracted round 1 906 of 1239, 0 pins over; round 2 stopped by RSZ-0074 (no global route tree for net8189); setup loss not analysed"
sme,top_signoff_8,sign-off with --record on the release_1 database,2.621,,3.888,,,135750,,da6cd3c,"SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; 122.293 mW"
sme_partition,eco_estimate_1,test: parasitics seen by the B0 repairs,,,,,,,,83b83b5,"repair_design keeps the extracted parasitics of unchanged nets (eight nets' wire capacitance unchanged) and estimates every net only where none were read"
sme_partition,partition_signoff_3,sign-off in the make run release_2 (empty build),67.4,,8.2,0,0,13790,42374,83b83b5,"SIGNOFF PASS sme_partition: 28 passed; figures equal to the rows of partition_signoff_2"
sme_partition,partition_b0_5,b0 ECO and sign-off in the make run release_2,54.7,,2.5,,0,13790,43045,83b83b5,"first round 665 added, 44 resized, 16 moved, 3 route attempts (DRT-1231 twice); one extracted round; 671 added, 44 resized against a cap of 1271; SIGNOFF PASS sme_partition_b0: 29 passed; hold-buffer share 4.97%"
sme,top_route_12,top flow in the make run release_2: routed repair,7.47,,4.03,0,55,,,83b83b5,"CTS and global route as release_1; routed repair 35 added, 1 resized, 69 nets, DRT-1231 once, 55 markers left (none reduced by the last passes nor by a clean-up of 481 nets); detailed_route run again on the unchanged routed top stops on DRT-1231"
sme,top_b0_3,b0 first round on top_route_12,-51.0,,-0.9,,794,,,83b83b5,"863 added, 54 resized, 16 moved, 1503 nets in 4 attempts; 794 markers left; worst setup read_slot[0] select tree with 10 slew buffers in series; placed +0.1 ps"
sme,top_route_13,routed repair routes the whole top again from the guides,1.86,,4.71,0,0,,,878eab3,"35 added, 1 resized; 41683 nets routed again; markers by pass 11979 1392 965 43 6 6 0 (detailed route 12 min); no macro pin open"
sme,top_route_14,routed repair at 10% slew and 10 ps setup margins with the whole top routed again,8.76,,3.54,0,0,,,d54ba3a,"37 added, 3 resized; _00416_ buffered beside its scan-flop driver; 0 markers; no macro pin open"
sme,top_b0_4,b0 first round and two extracted rounds on top_route_13 (stopped),-8.1,,-0.5,,0,,,de12621,"every data net routed again in each route; first round 840 added, 61 resized, 0 markers, setup -23.0 ps, hold -0.7 ps at FF, 28 pins over 100 ps; round 1 setup -4.0 ps, hold -0.6 ps; round 2 944 of 1239, setup -8.1 ps (read_slot[0] select tree), hold -0.5 ps at FF on one endpoint; stopped when its A0 was replaced"
sme,ci_full_6,ci (.ci/run),,,,,,,,b7377a4,"fresh clone with an empty HOME and only PATH: make ci passes in 15 min 17 s, beside a top sign-off and a top B0 run"
sme,top_signoff_10,sign-off with --record on top_route_14,8.762,,3.539,0,0,135750,30562,d54ba3a,"SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; 122.298 mW; IR 0.90%; top_signoff_9 on top_route_13 had failed setup (-3.6 ps) and slew (163 ps) and was stopped before drc"
sme,top_checks_6,own checks and scan shift on top_route_14,8.8,,2.9,,,,,d54ba3a,"all pass but the top B0 hold-buffer share (no database yet); flat func hold +4.8 SS / +2.9 FF, shift hold +9.0 / +2.9; scan 9 of 9 and 8 of 8 chains"
sme,top_b0_5,b0 first round and three extracted rounds on top_route_14,9.7,,3.3,,0,,,ecf0285,"every data net routed again in each route; 911 added, 74 resized, 19 moved of a cap of 1239; hold-buffer share 7.56%; one pin over 100 ps: clkbuf_far21127/A 107.4 ps on a clock net from the A0 routed-clock step"
sme,top_b0_signoff_1,b0 sign-off of top_b0_5 (stopped),,,,,,,,ecf0285,"electrical fails on clkbuf_far21127/A (107.4 ps SS); crossings fail because the B0 configuration still named part_rst_n[0] where the A0 one names core_rst_n; slack, frozen, equiv, gatesim 24/24 pass; stopped before drc to run with the mended configuration"
sme,top_b0_signoff_2,b0 sign-off of top_b0_5 with the mended configuration,9.667,,3.331,0,0,135750,,fd20ac5,"SIGNOFF FAIL sme_b0: 29 passed; failed electrical (clkbuf_far21127/A 107.4 ps against 100 ps) and record (no rows for a failing run); crossings, slack, frozen, equiv, drc, lvs, ir, goals pass; 911 added, 74 resized; B0 netlist workload 4081 / 598 cycles"
sme,top_route_15,routed repair with the far clock buffer half-way,8.59,0,4.32,,0,,,6dd9126,"37 cells added, 3 resized; whole top routed again from the guides, markers 11800 to 0 in seven passes; clkbuf_far21127/A 32.2 ps at SS (was 107.4 ps in top_b0_signoff_2)"
sme,top_b0_6,b0 first round and three extracted rounds on top_route_15 (stopped in the final report),5.5,,-0.4,,0,,,ec3f500,"911 added, 63 resized, 18 moved of 1239; round 3 left u_core_regs.u_context.u_macro/addr_in[6] at -0.4 ps of hold at FF; full reroutes moved hold by up to 4.4 ps and setup by up to 12.2 ps; margins raised to 6 / 8 ps"
sme,top_b0_7,b0 rounds on the extracted routing with 6 ps hold and 8 ps setup margins (first round of top_b0_6 kept),9.0,,4.5,,0,,,21efa34,"two rounds; 965 added, 64 resized, 18 moved = 1029 of 1239; worst slew slack 1.3 ps; hold-buffer share 7.62%"
sme,top_b0_signoff_3,b0 sign-off of top_b0_7 without --record,9.02,,4.509,0,0,135750,30562,21efa34,"SIGNOFF FAIL sme_b0 on the record alone (no row without --record); 30 passed incl. electrical, slack, equiv, frozen, drc, lvs, ir, goals; eco_cells 1029; 122.89 mW"
sme,top_repeat_1,comparison of the release_2 and release_3 build folders,,,,,,,,21efa34,"partition byte-equal at every stage; top synthesis byte-equal; top floorplan equal in content but 27 edge tap cells beside the context memory created in another order; placement and tree equal in content; detailed route differs"
sme_partition,release_3,make signoff from an empty build folder: partition A0,67.4,,8.177,,0,13790,37047,21efa34,"SIGNOFF PASS sme_partition (--record); databases byte-equal to release_2; own checks and scan shift 8 of 8 pass"
sme_partition_b0,release_3,make signoff from an empty build folder: partition B0,54.7,,2.547,,0,13790,37047,21efa34,"SIGNOFF PASS sme_partition_b0 (--record); 671 added, 44 resized, 16 moved of 1271; 1278 nets rerouted; worst slew 94.5 ps; hold-buffer share 4.97%"
sme,release_3,make signoff from an empty build folder: top A0,7.009,0,3.148,,0,135750,30562,21efa34,"SIGNOFF PASS sme (--record); IR 0.90%; 122.3 mW; flat timing func setup +7.0 / hold +3.1 ps FF; scan 9 of 9; hold-buffer share 7.65%"
sme_b0,release_3,make signoff from an empty build folder: top B0,8.894,0,5.679,,0,135750,30562,21efa34,"SIGNOFF PASS sme_b0 (--record); 1000 added, 61 resized, 19 moved of 1239; 29980 nets rerouted; worst slew 96.2 ps; three rounds; hold-buffer share 7.64%"
sme,release_3_handoff,make handoff in the build folder of release_3,,,,,,,,21efa34,"four hand-off sets built (A0 and B0 of both levels), exit 0"
sme,ci_full_7,ci (.ci/run),,,,,,,,02a31b1,"fresh clone with an empty HOME and only PATH: make ci passes in 13 min 26 s, beside the release_3 run"
sme,ci_full_8,ci (.ci/run),,,,,,,,6d1ceb9,"fresh clone with an empty HOME and only PATH: make ci passes in 15 min 25 s"
sme,sme.mutants_0,function (bench mutants),,,,,,,,0d54d6c,bench 16 of 16; mutants 28/30 and 18/20; survivors 9 20 91 100; 91 proved equivalent by make mutant-proofs; see runs/mutant_survivors_2.rst
sme_partition,sme_partition.mutants_0,function (bench mutants),,,,,,,,0d54d6c,bench 14 of 14; mutants 29/30 and 17/20; survivors 5 103 106 107; see runs/mutant_survivors_2.rst
sme,leak_assertion_1,own check (leakage range),,,,,,,,86adae3,"make leak-check: every bench run passes and leak_misuse fires once on the RTL, the partition synthesized and final netlists and the top synthesized netlist; top final netlist not run"
sme_partition,route_noop_1,detailed route of the unchanged A0 database in a new session,,,,,198,,,0d54d6c,"router markers after iterations 0 and 1, all on clock nets (187 against supply rails); no change made"
sme,top_b0_8,"B0 ECO, first round and two rounds on the extracted routing (touched nets rerouted)",9.1,,6.0,,0,,991,e39fdab,"A0 of rebuild_2 (0d54d6c); nets rerouted 1505 / 128 / 16, each route clean at its first step; 922 added, 69 resized, 21 moved of 1239"
sme,top_b0_signoff_4,sign-off of top_b0_8 (scratch folder),9.1,,4.8,,0,,991,e39fdab,"29 passed; levels (partition GDS not judged in the folder) and record (release_3 row) fail; slack, electrical, routing, drc, lvs pass"
sme,top_b0_8_checks,own checks on top_b0_8,9.1,,2.1,,,,,cade42b,"flat timing of both B0 netlists passes (FF hold +2.1 ps, slew 94.7 ps); trunk 240.3 to 245.7 ps at SS; both flat timing self-tests fail as they should"
sme,ci_full_9,ci (.ci/run),,,,,,,,cade42b,"fresh clone with an empty HOME and only PATH: make ci passes in 14 min 59 s, beside rebuild_3"
sme_partition,rebuild_2,"make -j2 -k signoff, fresh clone, empty build (stopped after the top A0 database)",67.4,,8.2,,0,,,0d54d6c,sme_partition SIGNOFF PASS (figures equal to release_3); the partition B0 sign-off and the top stages after 6_final were stopped to free the cores; its A0 top fed top_b0_8
sme_partition,rebuild_3,"make -j2 -k signoff SIGNOFF_FLAGS=--record, fresh clone, empty build (stopped in the top routed repair)",64.8,,7.2,,0,,,15ec9fe,"sme_partition SIGNOFF PASS (IR 0.30%, 25.9 mW) and sme_partition_b0 SIGNOFF PASS (717 cells, +54.4 / +2.4 ps); the top stopped in its routed repair on GRT-0703 after buffer removal, nothing after it ran (runs/routed_repair_touched_1.rst)"
sme,sme.mutants_h,function (bench mutants),,,,,,,,2260f60,bench 16 of 16; mutants 28/30 and 18/20; survivors 9 20 91 100; 91 and 100 proved equivalent by make mutant-proofs (100 in one run per prime of the table); see runs/mutant_survivors_3.rst
sme_partition,sme_partition.mutants_h,function (bench mutants),,,,,,,,2260f60,bench 14 of 14; mutants 29/30 and 17/20; survivors 5 103 106 107; see runs/mutant_survivors_3.rst
sme,rebuild_4,top placement (report output stage moved),0.29,,,,,,,ec89a72,"13 of 215 cone cells moved to (495.1, 42.2) um; rpt_tready paths +23.4 ps; ideal clocks"
sme,rebuild_4,global-route repair,-42.6,,,,,,,ec89a72,"five endpoints, all u_part0/scan_in[*] (ports at the south centre, partition 0 at the north-west)"
sme,rebuild_4,routed repair (touched-net route),2.37,,1.89,,0,,,ec89a72,"before -6.71 / -3.00 ps; 81 nets rerouted, clean at the first step; flow figures"
sme,rebuild_4,"B0 ECO, first round and one round on the extracted routing (touched nets rerouted)",2.4,,6.0,,0,,1044,ec89a72,"1,585 and 203 nets rerouted, each clean at its first step; 937 added, 107 resized, 26 moved of 1212; untouched endpoints moved up to +10.5 ps setup and +7.4 ps hold in the first round; flow figures"
sme,rebuild_4,"sign-off A0 (--record, did not finish)",,,,,,,,11932f0,"every finished check passed (slack, electrical, lvs, gatesim, ir, routing, function); drc, levels and record still running when the machine stopped; no verdict, no row recorded; build folder lost"
sme,rebuild_4_r1,comparison with a second run from an empty build folder (partial),,,,,,,,ec89a72,partition A0 stages equal except 1_synth.sdc (two set_timing_derate lines in another order); top equal from 1_2_yosys.v to 4_cts.odb; stopped with the machine before the routed databases
sme,compare_builds_tests,tests of scripts/compare_builds.py,,,,,,,,f5d738a,"6 of 6 pass; with the exit forced to 0, 4 of 6 fail; with GDS dates not blanked, 1 of 6 fails"
sme,ci_full_10,ci (.ci/run),,,,,,,,dbb56aa,"fresh clone with an empty HOME and only PATH: make ci passes in 14 min 5 s, beside two top builds (release_4, top_repeat_3)"
sme_partition,release_4,"make -j2 -k release, fresh clone, empty build, without --record",64.8,,7.2,,0,13790,,7b0ec2a,"SIGNOFF PASS sme_partition (29 passed, record within 2%) and sme_partition_b0 (30 passed; 717 cells, +54.4 / +2.4 ps); scan shift 8 of 8 chains"
sme,release_4,"make -j2 -k release, fresh clone, empty build, without --record",2.4,,6.1,,0,135750,40414,7b0ec2a,"SIGNOFF PASS sme (30 passed; IR 0.90%, 122.2 mW) and sme_b0 (31 passed; 1,044 cells, +2.4 / +6.0 ps, slew 99.6 ps); own checks pass except flat timing of the B0 netlists, FF hold -1.2 ps at u_smp1_ready.ready_q; make stopped before handoff and mutant proofs"
sme,top_repeat_3,comparison of release_4 with a second build from an empty folder,,,,,,,,7b0ec2a,"A0 databases, GDS, SPEF, netlists and partition views byte-equal at both levels; 5_1_grt.odb differs in bytes with equal instances, nets, guides and properties; SDC derate line order differs; B0 databases, GDS, SPEF and netlists byte-equal at both levels too (114 files, 10 differ: two grt databases and eight SDC files with the same lines)"
sme,mutant_proofs_5,make mutant-proofs,,,,,,,,b2e0608,"32 runs, each with its expected result: zc_wrap_skipped (14 primes), noise_floor_address and noise_floor_read_inverted proved; zc_start_delta_minus (14), noise_floor_sweep_bit and noise_floor_read_neighbour fail as they should; exit 0"
sme,release_4_handoff,make handoff in the build folder of release_4,,,,,,,,7b0ec2a,"four hand-off sets built (A0 and B0 of both levels), 13 min, exit 0"
sme,ci_full_11,ci (.ci/run),,,,,,,,b3b67b1,"fresh clone with an empty HOME and only PATH: make ci passes in 11 min 10 s"
sme,partition_view_hold,"timing of release_4's B0 top through the partition's fast view against flat timing, FF, func",,,,,,,,7b0ec2a,"every partition output (220) arrives 17.4 to 24.3 ps later through the view than flat; the factor that matches flat is 0.840 to 0.867 in place of the early derate 0.95; the view's clock-to-output for smp_tready is 180 ps against 158.9 ps earliest and 166.9 ps latest in the partition alone"
sme,top_b0_9,"top B0 stages of 9595be0 (view derate 0.83) on release_4's A0 top and B0 partition, FLOW_CORES=8, then signoff --only parasitics,slack,electrical,frozen,goals and flat timing B0",1.9,,6.0,,,,,9595be0,"1,050 ECO cells (942 added, 108 resized, 26 moved), first round 1,591 nets and one extracted round 209 nets, each clean at step 0; slack, electrical, parasitics, frozen pass; flat timing B0 passes all four sessions: FF hold +3.7 ps (u_smp1_ready +10.7 ps), SS setup +1.9 ps, slew 99.6 ps"
sme,ci_full_12,ci (.ci/run),,,,,,,,72d6b51,"fresh clone with an empty HOME and only PATH, at the lowest priority beside release_5: make ci passes in 16 min 10 s"
sme,release_5_compare,compare_builds.py between release_4's build folder (with top_b0_9's B0 stages) and release_5's,,,,,,,,9595be0,"114 files, 106 byte-equal with writer dates blanked, among them every A0 and B0 database, GDS, SPEF, netlist and partition view of both levels; 8 differ: the two global-route databases and six SDC files with the same lines (macro derate order, writer dates)"
sme,release_5,"make -j2 -k release, fresh clone, empty build, without --record",1.9,,6.0,,0,135750,41356,9595be0,"release 1.1: SIGNOFF PASS sme_partition (+64.8 / +7.2 ps), sme_partition_b0 (717 cells), sme (+2.4 / +6.1 ps, IR 0.90%, 122.2 mW) and sme_b0 (1,050 cells, +1.9 / +6.0 ps, slew 99.6 ps, IR 0.91%); scan 8/8 and 9/9; every own check passes, flat timing B0 func setup +1.9 ps, FF hold +3.7 ps; leak check 5 of 5; hand-off sets of A0 and B0 at both levels; mutant proofs 32 of 32 as expected; make exit 0 in 5 h 25 min"
sme,ci_full_13,ci (.ci/run),,,,,,,,22cb249,"fresh clone with an empty HOME and only PATH: make ci passes in 12 min 8 s"
sme_partition,rebuild_5,"make -j2 -k partition-views partition-b0-views FLOW_CORES=8, fresh clone of 1ca98a7, empty build; signoff --record at 4 threads",84.9,,9.4,,0,13790,42312,a4a9c37,"partition flow with scan data in one period: SIGNOFF PASS sme_partition (+84.9 / +9.4 ps, IR 0.30%, 25.8 mW) and sme_partition_b0 (700 of 1,269 cells, +66.1 / +4.1 ps); partition stages unchanged from 1ca98a7 to a4a9c37"
sme,rebuild_5_top_place,"top flow to placement at a4a9c37, FLOW_CORES=8",-92.7,-12699.3,-8.2,,,135750,43159,a4a9c37,"43,159 synthesized cells (025bcad: 48,725 over the limit of 48,000), 51% utilization; formatter release path -227 ps and tracker head -135 ps before repair; not routed"
sme,function_checks_4,make func THREADS=4,,,,,,,,d5da29b,"bench 16 of 16, coverage 98.87% / 98.57%, mutants 93.3% / 90%; the four new cases fail on the RTL of 1507d48"
sme,ci_full_14,ci (.ci/run),,,,,,,,0b1b26a,"fresh clone with an empty HOME and only PATH, beside the partition sign-off and the top placement: make ci passes in 28 min 57 s"
sme,rebuild_5_top_place_2,"top flow to placement at 2d4a5a6 (pipelined release path, queue head and list start), FLOW_CORES=8",1.4,0.0,-9.5,,,135750,42159,2d4a5a6,"42,159 synthesized cells, 51% utilization; 25 endpoints repaired at placement; PLACE CHECK PASS; not routed"
sme,ci_full_15,ci (.ci/run),,,,,,,,2d4a5a6,"fresh clone with an empty HOME and only PATH, beside the top placement: make ci passes in 26 min 48 s"
sme,function_checks_5,"signoff run signoff/sme.toml -j 12 --only lock,design,bench,coverage,mutants",,,,,,,,67da9c7,"bench 16 of 16; mutants 26 of 30 (86.7%) and 18 of 20: two new survivors in the tracker's deferral map and the formatter's look-ahead select, not caught by the lists added for them"
sme,ci_full_16,ci (.ci/run),,,,,,,,67da9c7,"fresh clone with an empty HOME and only PATH, beside a mutant run: make ci passes in 27 min 34 s"
sme,mutant_survivors_5,"the tool's mutated bench of function_checks_5 run by hand on the tracker case files of 8485c4c (+signoff_mutant=150, 3, 4)",,,,,,,,8485c4c,"unmutated tracker run passes (29 segments, 199,984 cycles); mutant 3 (formatter look-ahead row term) fails 1007 of 1452 records; mutant 4 (deferral map bit of context index 24) fails on record 736"
sme,ci_full_17,ci (.ci/run),,,,,,,,29d2e85,"fresh clone with an empty HOME and only PATH, beside the top's tree and global route of release_6: make ci passes in 25 min 35 s; its function checks (sme.func): bench 16 of 16 (runs 53 s), coverage 98.77% / 98.45%, mutants 28 of 30 (93.3%) and 18 of 20 (90%), survivors sme_noise_floor.sv:108 and :128, sme_pipe_delay.sv:18, sme_zc_phase.sv:134"
sme_partition,release_6,"make -j1 -k signoff-partition signoff-partition-b0 FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record, build folder of rebuild_5 (partition stages kept by their digests)",84.9,,9.4,,0,,,8485c4c,"SIGNOFF PASS sme_partition (28 passed; IR 0.30%, 25.8 mW, coverage 99.89% / 99.66%, mutants 96.7% / 85%) and sme_partition_b0 (29 passed; 700 of 1,269 cells, +66.1 / +4.1 ps); recorded figures equal rebuild_5's"
sme,release_6_top_grt,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 (tree and global route; synthesis, floorplan and placement kept from rebuild_5_top_place_2)",-77.2,,,0,,,,8485c4c,"tree: -5.12 ps setup, +6.13 ps hold on placement parasitics, 70 min; global route: no overflow, repair_design 3,557 buffers in 1,581 nets (32 min), setup repair left 6 endpoints, all scan inputs of partition 0 (-77.2 to -14.6 ps on the saved database), hold within 5.2 ps of its 16 ps margin; stopped in detailed route; the ports moved in 359a7c3"
sme,release_6_top_place,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, second pass from the floorplan",-0.05,-0.05,-9.44,,,,46283,359a7c3,"PLACE CHECK PASS; scan_in[7:0] under partition 0's scan inputs, port to pin 105 to 109 ps on placement parasitics (first pass: 232 ps for scan_in[1]); picture runs/release_6_top_place.png"
sme,ci_full_18,ci (.ci/run),,,,,,,,63499eb,"fresh clone with an empty HOME and only PATH, beside the top's placement of release_6: make ci passes in 22 min 15 s"
sme,release_6_top_cts,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, second pass, tree step",0.35,0.0,9.44,,,,,359a7c3,"51 min; after the tree's repair on placement parasitics (first pass at 8485c4c: -5.12 ps setup); partition clock pins 268.3 to 270.4 ps, registers 437.1 to 596.7 ps"
sme,release_6_top_grt_2,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, second pass, global route (stopped in its hold repair)",0.15,0.0,,0,,,,359a7c3,"no overflow, 712,828 um; repair_design 3,445 buffers in 1,549 nets; setup repair -73.5 ps over 417 endpoints to +0.15 ps with none violating; hold repair (3,281 endpoints under 16 ps) not finished; no database saved"
sme,tracker_queued_below_1,"bench (tracker run, Verilator)",,,,,,,,e407fcc,queued_below lists (segments 29 to 32) fail on the RTL of acecde4 at record 1452 and pass on e407fcc; all twelve bench runs pass; runs/tracker_queued_below_1.rst
sme,leak_bound_1,model (python3 model/leak_bound.py),,,,,,,,b0c178f,"leakage correction against the true SINR, IDFT_WIDTH 10 to 14 at 1,600 to 3,000 rms, about 31,000 users a level and width: up to 22 dB within 256 from 2,500 rms (worst 241), 22 to 30 dB within 512 from 2,000 rms (worst 416); at 1,600 rms 6 to 13 users over 256 (worst 347) and up to 5 over 512 (worst 924); 168 s with 6 workers; see runs/leak_bound_1.rst"
sme,function_checks_6,"signoff run signoff/sme.toml -j 4 --only lock,design,bench,coverage,mutants",,,,,,,,e407fcc,"bench 16 of 16 (61 s of simulation, tool note over 40 s); coverage 98.77% lines, 98.45% branches; mutants 28 of 30 (93.3%) and 18 of 20 (90%), survivors 10, 20, 91 and 99 as listed before"
sme,ci_full_19,ci (.ci/run),,,,,,,,3dc551e,"fresh clone with an empty HOME and only PATH, beside the top's tree step and the partition's sign-off of release_7: make ci passes in 31 min 12 s; function checks bench 16 of 16, coverage and mutants pass"
sme_partition,release_7,"make -j1 -k signoff-partition signoff-partition-b0 FLOW_CORES=8 THREADS=4 SIGNOFF_FLAGS=--record, build folder of release_6 (partition stages kept by their digests)",84.9,,9.4,,0,,,e407fcc,"SIGNOFF PASS sme_partition (28 passed; IR 0.30%, 25.8 mW, coverage 99.89% / 99.66%, mutants 96.7% / 85%, bench 58.8 s) and sme_partition_b0 (29 passed; 700 of 1,269 ECO cells, +66.1 / +4.1 ps); recorded figures unchanged; runs/release_7.rst"
sme,release_7_top_cts,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, top from synthesis at e407fcc, tree step",-0.54,-0.70,9.17,,,,,e407fcc,"synthesis 42,172 cells; placement PLACE CHECK PASS at -6.64 ps setup / -8.68 ps hold before the tree; tree step 72 min; partition clock pins 284.8 to 286.9 ps, registers 422.2 to 605.3 ps"
sme,release_7_top_grt,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, top from synthesis at e407fcc, global route",-20.56,,-17.75,0,,70009,,e407fcc,"2 h 6 min; no overflow, 707,157 um; repair_design 3,663 buffers in 1,628 nets; setup repair 314 endpoints to +0.25 ps with none violating; hold repair 3,494 endpoints (margin 16 ps) to +4.38 ps, 24 hold buffers; the saved database read again on global-route parasitics: setup -20.56 ps at SS (an ICG enable fed by the tracker's bound_prb through the queue push), -3.36 ps (leakage numerator[35]); hold -17.75 ps at FF on result_table scan inputs"
sme,release_7_top_route,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, top from synthesis at e407fcc, detailed route",,,,,0,,,e407fcc,"1 h 17 min, peak 14.7 GB; violations 27,464 after the first pass, 5,931, 4,675, 243, 13, 0; the run was stopped in the routed repair's pin access at the end of the session; picture runs/release_7_top_route.png"
sme,ci_full_20,ci (.ci/run),,,,,,,,5275cd1,"fresh clone with an empty HOME and only PATH, beside the top's routed repair of release_7: make ci passes in 32 min 14 s; function checks bench 16 of 16 (runs 50 s), coverage and mutants pass"
sme,release_7_top_a0,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, second pass: routed repair, final and GDS of the top",2.86,0.0,5.27,,,,64331,e407fcc,"routed repair: setup 73 endpoints to +10.2 ps, 640 hold buffers to +6.0 ps, 703 cells added and 39 resized, 1,455 touched nets routed clean at step 0; extracted after: +2.86 / +5.27 ps; 64,331 instances without fill and taps (B0 cap 1,929)"
sme,release_7_top_b0_cap,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8, first B0 round of the top (failed)",-5.7,,-12.6,,,,,e407fcc,"A0 at the B0 limits: 1,974 pins over 100 ps in 509 nets; the 10% slew margin repaired 1,255 nets (1,656 buffers) and the round placed 1,839 added and 187 resized cells, over the cap of 1,929: stopped before routing"
sme,top_b0_margin_1,"scratch first B0 round on release_7's A0 top with both slew repairs at a 5% margin, stopped after placement, 4 threads",0.1,,3.0,,,,,e407fcc,"799 slew violations at 95 ps, 972 buffers in 796 nets; 180 hold buffers; 1,152 added and 100 resized cells (cap 1,929); placed: 21 pins over the slew limit (-28.3 ps), left to the extracted rounds"
sme,release_7_top_signoff_1,"signoff run of sme (with --record) on release_7's first A0 top, stopped in drc",,,,,,,,e407fcc,"24 checks passed (lock, size, placement, structure, design, equiv, crossings, bench, coverage, parasitics, electrical, slack, corners, grid, constrained, exceptions, sdc, power, macros, lvs, gatesim, rtl, ir, routing); clocks failed: port0_subcarrier[3] 65.6 ps from the mean at SS (6 of 92 port registers over 44.4 ps) and 111 clock pins over 60 ps at TT (120.6 ps at result_table[68][18])"
sme,top_clock_slew_1,"scratch session on release_7's final A0 top (extracted wires, new nets estimated) sourcing the top's routed clock hook of 806262b",,,,,,,,806262b,"six port-0 input registers moved from 65.5 ps off the mean to a port branch leaf at 19.7 to 20.8 ps; 56 leaf buffers copied; clock pins over 60 ps at SS from 168 (126.5 ps) to 1 (60.4 ps)"
sme,release_7_top_repair_2,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8 at 806262b, routed repair with the clock fixes (stopped in its fallback route)",10.2,,6.0,,2,,,806262b,"6 of 12 input registers moved to clknet_port20802 (21.7 to 22.8 ps from the mean, estimated); 58 leaf buffers copied; 898 cells added, 73 resized, 1,900 nets rerouted; route 10,940 violations after the first pass, 2 M3 markers (short, spacing) between a rerouted net and a supply net after ten passes and after each widening step (2, 148 and 864 nets); fallback route of all 64,648 nets started at 20:27 and was stopped by the end of the session"
sme,release_7_top_checks_1,"own checks by hand (make -f scripts/checks/checks.mk) on release_7's first A0 final database",,,,,,,64320,e407fcc,"insertion delay largest 564.5 ps (limit 595) PASS; SLVT share 9.4% PASS; hold-buffer share 9.23% (limit 10%, 11,668 hold buffers, 856.5 of 9,278.1 um2) PASS"
sme,ci_full_21,ci (.ci/run),,,,,,,,a7adc91,"fresh clone with an empty HOME and only PATH, beside the top's fallback route of release_7: make ci passes in 24 min 34 s; function checks bench 16 of 16, coverage and mutants pass"
sme,ci_full_22,ci (.ci/run),,,,,,,,7932d39,"fresh clone with an empty HOME and only PATH, beside the top's third routed repair of release_7: make ci passes in 22 min 9 s; function checks bench 16 of 16, coverage and mutants pass; the own checks' self-tests fail on their bad inputs as they should"
sme,release_7_top_repair_3,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8 at 7932d39, routed repair with touched-net routes of up to 30 passes (stopped in its final report)",-2.63,-15.77,-45.79,,0,,,7932d39,"same edits as release_7_top_repair_2 (58 copies, 898 added, 73 resized, 1,900 nets); route at 2 violations from pass 8 to 10 and 0 at pass 11; extracted: 158 hold endpoints under 0 at FF, 71 clock pins over 60 ps at SS (scratch reads of 5_4_repaired.spef); copy nets 50 to 154 um; clknet_1_1__leaf__40055_ taken up by the route, 112 to 180 um"
sme,top_split_cmp,"two scratch sessions running the top's routed clock hook alone on release_7's detailed route with its extraction, copies driven from the leaf's input (as built) or from its output",-84.4,,-125.7,,,,,c96daff,"hold endpoints under 0 at FF: 302 before the hook, 330 with copies on the leaf's input, 250 with copies on its output; worst setup and hold the same in both, from the port-register moves before any repair; clock pins over 60 ps at SS: 0 on the estimate in both"
sme,release_7_top_repair_4,"make -j1 -k top-b0 top-eco-cap FLOW_CORES=8 THREADS=8 at c96daff, routed repair with copies for groups within 20 um and two extracted rounds, then top-final and top-gds",-5.47,-5.47,-5.87,,0,9416.1,65815,c96daff,"round 0: 131 copies, 989 added, 73 resized, 2,004 nets; round 1 on extracted wires: -0.57 / -83.04 ps, 54 clock pins over 60 ps at SS, 37 copies, 1,100 added (1,060 hold buffers), 2,079 nets; round 2: -5.07 / -27.43 ps, 4 pins, 10 copies, 109 added, 252 nets; every touched-net route clean at step 0; hold buffers 12,974, 10.11% of the cell area (own check FAIL); area and cells of the routed top's logic cells (hold_buffer_share.py)"
sme,release_7_top_signoff_2,"signoff run signoff/sme.toml -j 14 --record --out build/signoff/sme on release_7_top_repair_4's A0 (figures not copied to runs/signoff.csv)",-5.47,,-5.87,,,,,c96daff,"clocks pass 16 of 16; slack fails (setup -5.47 ps at u_report.stored[6]/D, 1 of 23,128 endpoints; hold -5.87 ps at result_table[13][9]/SI, 2 of 23,084, func and shift); electrical fails: 31 pins over 150 ps at SS (27 inputs of leaf buffers and copies, worst clkbuf_1_0__f__40301_/A 207.8 ps); lvs, ir, routing, power, gatesim, rtl and the rest pass"
