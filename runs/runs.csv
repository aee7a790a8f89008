run,date,commit_or_state,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
placement_timing_0,2026-12-20,4736928,3_3_place_gp,-487.3,-35368.5,21.3,n/a,n/a,6978.6,44828,committed flow; check on a legalized copy; hold at SS only; worst path crossbar select
placement_timing_1,2026-12-20,"4736928 with resizing, setup repair and detailed placement",3_5_place_dp,-471.1,-32975.2,5.9,n/a,n/a,6991.7,44714,worst path crossbar select to u_feat.row
placement_timing_2,2026-12-20,run 1 with select copy per bank and weight and loop copies per bank of lanes,3_5_place_dp,-18.0,-100.9,6.3,n/a,n/a,6925.5,44030,worst path aggregator multiply
placement_timing_3,2026-12-20,run 2 with SLVT in the layout,3_5_place_dp,-593.9,-55276.9,4.6,n/a,n/a,6947.6,44770,SLVT 5.9%; worst path select copy to u_feat.row; -562.6 ps already before legalization
placement_timing_4,2026-12-20,run 3 with select copy per slice of the row,3_5_place_dp,-548.7,-4620.0,1.5,n/a,n/a,6946.1,44895,SLVT 8.3%; +43.8 ps before legalization; max move 90.1 um
placement_timing_5,2026-12-20,run 4 with setup repair without cell moves,3_5_place_dp,-548.7,-4620.0,1.5,n/a,n/a,6946.1,44895,no change; taken back
placement_timing_6,2026-12-20,run 4 with cells moved off the macros after global placement,3_5_place_dp,53.3,0.0,1.5,n/a,n/a,6929.1,44689,final; SLVT 7.9%; max move 17.0 um; clean make all 2 min 26 s
placement_timing_7,2026-12-20,run 6 without SLVT,3_5_place_dp,24.9,0.0,6.0,n/a,n/a,6899.3,43854,comparison only
placement_timing_8,2026-12-20,"7c58d68 with die margins of 64 sites",3_5_place_dp,28.6,0.0,19.1,n/a,n/a,6924.6,44734,die 276.534 x 172.800 um (1.600:1); SLVT 5.7%; make place 2 min 35 s
full_pass_A,2026-12-20,d558338,6_final,33.1,0.0,-1.2,0,0,7562.1,n/a,whole sign-off: FAIL; hold -1.2 ps at FF; IR 5.41% with kit macro Liberty; 2 DRC markers V0.M1.AUX.3
full_pass_B,2026-12-20,62a53ee,6_final,27.0,0.0,15.9,0,1,7856.9,54720,whole sign-off: FAIL on 1 router marker (M1 corner spacing); 1 DRC marker V0.M1.AUX.3; IR 1.80%; power 48.3 mW
closure_C,2026-12-20,bccffb4,6_final,21.2,0.0,14.2,0,0,7833.3,53693,whole sign-off: 27 pass; only the two pending rows had nothing under them; clk mean port arrival 263 ps (was 394); router on M2 up; 286 spare cells
eco_1,2026-12-20,51ec44f,eco_final,n/a,n/a,n/a,0,n/a,n/a,n/a,change order sign-off stopped after 26 checks: clocks failed (hash salt port skew 54.7 ps; ring register clock slew 66 ps at TT); 25 passed
eco_2,2026-12-20,8c0c13a,eco_final,16.0,0.0,13.5,0,n/a,7851.4,n/a,clocks slack frozen placement routing electrical pass after new gates tap one level up at 3x
clean_a053e3b,2026-12-20,a053e3b,6_final,21.2,0.0,14.2,0,0,7833.3,53693,make signoff from a clean checkout: FAIL on the record of one new bench figure and on scan-sim (unused spares); 27 checks pass
release_1.0_frozen,2026-12-21,c2d3d60,6_final,21.2,0.0,14.2,0,0,7833.3,53693,make signoff from a clean checkout: SIGNOFF PASS (28 pass); scan-sim reset-sim check-floorplan bump-sources pass
release_1.0_eco,2026-12-21,c2d3d60,eco_final,16.0,0.0,13.5,0,0,7851.4,53889,same run: change order SIGNOFF PASS (29 pass); 0 start cells moved; 93 spares taken; own scripts pass; 3811 s for both levels
grade_T,2026-12-21,dea2315 (make grade-final GRADE_TRIAL=1),6_final,19.2,0.0,11.4,0,n/a,n/a,56550,speed grade trial: 1.0 flow at 833 ps with outline from area and placed pins; sign-off slack clocks electrical pass; worst class at the tree: accumulate loop +6.7 ps
grade_A,2026-12-21,568e640,6_final,23.8,0.0,10.7,0,0,7998.8,56099,speed grade: fixed die and pins from the change order's final DEF; full sign-off 28 pass and FAIL on record only (no row yet); 8241 hold buffers
grade_B,2026-12-21,962d23f,6_final,n/a,n/a,n/a,0,n/a,n/a,49148,speed grade: chains along the tree and 12 ps scan margin; 2186 hold buffers; sign-off stopped after FAIL of equiv (83 registers) and of the workload on the final netlist: the stitch rewired a functional inverter
grade_C,2026-12-21,e691026,6_final,13.5,0.0,9.1,0,0,7431.4,49189,speed grade final: full sign-off SIGNOFF PASS (28 pass) with --record; 2276 hold buffers (4.6%); SLVT 7.8%; power 53.5 mW; IR 1.97%
release_1.1_1g2,2026-12-21,154646c,6_final,13.5,0.0,9.1,0,0,7431.4,49189,make signoff from a clean checkout: SIGNOFF PASS for rpe (28) rpe_eco (29) and rpe_1g2 (29); own scripts pass on each; 7448 s; grade layout equal to run C; 1.0 layouts equal to release 1.0
ovf_0,2026-12-21,plan and mapping of 8f60362,ovf_eco,n/a,n/a,n/a,n/a,n/a,7431.4,49189,overflow report stage: stopped at the first edit (ODB-0370: the spare gates are dont_touch)
ovf_1,2026-12-21,ovf stage with layer range M2-M6,6_final,-0.2,n/a,n/a,0,n/a,7431.4,49189,overflow report: narrowed layer range rerouted 3505 untouched nets; one write-data net of accumulator bank 2 at -0.2 ps setup; 6 far NAND inputs at 320.3 ps slew at SS
ovf_2,2026-12-21,ovf stage with four load copies and the flow's layer range,6_final,14.5,0.0,11.5,0,n/a,7431.4,49189,overflow report: 118 nets changed in the DEF (9 untouched); flow report as the start; new wires on M1-M7 (53 segments on M7)
ovf_3,2026-12-21,run 2 with global-route adjustment 1.0 on M7,6_final,n/a,n/a,n/a,0,n/a,7431.4,49189,overflow report: M7 still took new segments; setting dropped
ovf_4,2026-12-21,run 3 with detailed-route top layer M6,6_final,n/a,n/a,n/a,0,n/a,7431.4,49189,overflow report: 2868 nets with M7 wires rerouted; M7 cannot be kept; frozen layers V7 M8 V8 M9
ovf_A,2026-12-21,0e7bc1a stage (run 2's configuration),6_final,13.6,0.0,7.8,0,0,7431.4,49189,overflow report final: 132 spares taken; 0 cells added removed resized or moved; 250 nets rerouted; sign-off run 1 FAIL (equiv 329 product registers undecided against a fresh synthesis; record); run 2 with synthesis like the grade's choices SIGNOFF PASS (29) with --record
release_1.2_ovf,2026-12-21,ade8fd3,6_final,13.6,0.0,7.8,0,0,7431.4,49189,make signoff from a clean checkout: SIGNOFF PASS for rpe (28) rpe_eco (29) rpe_1g2 (29) and rpe_1g2_ovf (29); own scripts pass on each; 6483 s; overflow report layout equal to run A; earlier layouts equal to releases 1.0 and 1.1
reproduce_1.2,2026-12-21,46a8063,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make reproduce from a clean checkout: four levels rebuilt in 760 s (826 s in all); all 8 layout hashes of releases 1.0 1.1 and 1.2 equal
lp_1,2026-12-21,ed2e92c,6_final,26.8,0.0,11.4,0,0,n/a,n/a,power recovery attempt 1: tree from 4x 6f 8x 12x buffers with the stock 24x roots (111 BUFx24 265 BUFx6f); flow's figures; clock group 4.64 mW on the flow's extraction at TT; not signed off
lp_2,2026-12-21,ed2e92c with 4x 5x 8x 12x buffers and 8x roots,6_final,14.8,0.0,12.1,0,0,n/a,n/a,power recovery attempt 1: sign-off power check 15.548 mW standard cells (goal 15.45); 1848 hold buffers; flow's timing figures
lp_3a,2026-12-21,lp_2 with 12 ps hold margins,6_final,12.3,0.0,10.9,0,0,n/a,n/a,power recovery attempt 2: 15.507 mW; 1925 hold buffers; flow's timing figures
lp_3b,2026-12-21,lp_3a with an RVT tree,6_final,13.5,0.0,10.6,0,0,n/a,n/a,power recovery attempt 2: 15.614 mW; 595 tree buffers; insertion delay 70 ps longer; dropped
lp_3c,2026-12-21,lp_3a with placement density 0.70,6_final,24.0,0.0,9.8,0,0,n/a,n/a,power recovery attempt 2: 15.469 mW; sign-off timing checks passed (figures here); electrical failed on 2 hold cells at 323.6 and 322.6 ps slew
lp_4,2026-12-21,ff978f1,6_final,14.9,0.0,10.4,0,0,n/a,n/a,power recovery attempt 2 committed: 15.476 mW; electrical passed; flow's timing figures
lp_5,2026-12-21,0ba9b96,6_final,64.7,0.0,5.1,0,0,7297.4,48475,power recovery attempt 3 with the RTL change of lp/: 14.174 mW; whole sign-off 28 checks passed; design failed on the trace testbench (since moved to the comparison's own copy) and record had no rows
release_1.3_first,2026-12-21,c3f2005,6_final,64.7,0.0,5.1,0,0,7297.4,48475,make signoff from a clean checkout with the lock beside it: SIGNOFF PASS for rpe (29) rpe_eco (30) rpe_1g2 (30) rpe_1g2_ovf (30); rpe_lp FAIL on the record check alone (no timed_endpoints row); 7275 s; layouts equal to releases 1.0 1.1 1.2 and to lp_5; figures are rpe_lp's
ci_1.3,2026-12-21,c3f2005,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run from a clean checkout with an empty HOME passed in 1039 s beside the release run
reproduce_1.3,2026-12-21,3a71472,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make reproduce from a clean checkout: four levels rebuilt in 545 s; all 8 layout hashes of releases 1.0 1.1 and 1.2 equal
release_1.3,2026-12-21,fc310e7,6_final,64.7,0.0,5.1,0,0,7297.4,48475,make signoff from a clean checkout with the lock beside it: SIGNOFF PASS for rpe (29) rpe_eco (30) rpe_1g2 (30) rpe_1g2_ovf (30) and rpe_lp (30); own scripts pass on each; 5451 s; all 10 layout hashes equal; figures are rpe_lp's
ar_A1,2026-12-22,working tree before ac5d38f; topology A 251.964 um,5_1_grt,10.6,0.0,12.4,0,n/a,n/a,n/a,area recovery study: one south tier; 42995 um2 1.48:1; 62.2% start utilization; 37 gcell edges over derated capacity all with free tracks; 589.7 mm of global routes
ar_A2,2026-12-22,working tree before ac5d38f; topology A 243.594 um,5_1_grt,18.0,0.0,12.5,0,n/a,n/a,n/a,area recovery study: one south tier at its least width; 41567 um2 1.43:1; 64.4%; 6 edges over derated capacity; 587.3 mm
ar_B1_study,2026-12-22,working tree before ac5d38f; topology B 207.36 um,5_1_grt,14.5,0.0,12.1,0,n/a,n/a,n/a,area recovery study: hash column west and feature tier south; 35832 um2 1.20:1; 75.1%; 47 edges over derated capacity; 600.4 mm
ar_B2,2026-12-22,working tree before ac5d38f; topology B 227.988 um,5_1_grt,11.7,0.0,12.8,0,n/a,n/a,n/a,area recovery study: B wider; 39396 um2 1.32:1; 68.1%; 44 edges over derated capacity; 607.9 mm
ar_C1,2026-12-22,working tree before ac5d38f; topology C 207.36 um,5_1_grt,9.9,0.0,12.2,0,n/a,n/a,n/a,area recovery study: hash column west feature tier and east column; 35832 um2; 75.1%; 90 edges over derated capacity; 696.0 mm
ar_B1,2026-12-22,working tree before ac5d38f without slew margin and with 12 ps hold margins,6_final,21.6,0.0,11.5,0,0,n/a,46572,area recovery run B1: sign-off failed electrical (two hold cell loads at 324.4 and 322.5 ps slew) frozen (start without cells) and record (no rows); 27 checks passed; 13.693 mW; IR 1.45% 2.17%; register skew 34.3 ps
ar_B3,2026-12-22,working tree before ac5d38f without the tree's skew bound,6_final,23.8,0.0,11.3,0,0,7193.1,46510,area recovery run B3: slew margin and 14 ps hold margins; SIGNOFF PASS 29 checks with --record; 13.708 mW; IR 1.45% 2.16%; register skew 34.2 ps over the plan's 30 ps
ar_B4,2026-12-22,ac5d38f,6_final,34.5,0.0,8.2,0,0,n/a,n/a,area recovery run B4: the tree's skew bounded to 20 ps; timing and clock checks of the sign-off passed; register skew 20.4 ps; mean clk arrival at the port registers 289.2 ps at SS
ar_final,2026-12-22,ac5d38f,6_final,34.5,0.0,8.2,0,0,7191.6,46540,area recovery final run in build/ar/flow (DEF equal to B4): SIGNOFF PASS 29 checks with --record; 35832 um2; 13.724 mW; IR 1.40% 2.13%; SLVT 3.8%; 1770 hold buffers
ci_ar,2026-12-22,ac5d38f,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run from a clean checkout with an empty HOME passed in 888 s with the area recovery level's checks
reproduce_1.4,2026-12-22,ac5d38f,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make reproduce from a clean checkout: five levels rebuilt in 725 s; all 10 layout hashes of releases 1.0 to 1.3 equal
release_1.4,2026-12-22,92100a1,6_final,34.5,0.0,8.2,0,0,7191.6,46540,make signoff from a clean checkout with the lock beside it: SIGNOFF PASS for rpe (29) rpe_eco (30) rpe_1g2 (30) rpe_1g2_ovf (30) rpe_lp (30) and rpe_ar (30); own scripts pass on each; 7261 s; all 12 layout hashes equal; figures are rpe_ar's
ci_1.4,2026-12-22,0d1b7d5,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run from a clean checkout with an empty HOME passed in 881 s after release 1.4
release_1.5_rpe,2026-12-23,3281353,6_final,33.2,0.0,11.9,0,0,7798.7,53758,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe (28 checks) and its level target; IR 1.80% worse rail; register skew 30.7 ps
release_1.5_rpe_eco,2026-12-23,3281353,6_final,12.7,0.0,12.2,0,0,7817.4,53947,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe_eco (29 checks) and its level target; IR 1.80% worse rail; register skew 30.6 ps
release_1.5_rpe_1g2,2026-12-23,3281353,6_final,15.8,0.0,15.0,0,0,7479.4,49338,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe_1g2 (29 checks) and its level target; IR 1.98% worse rail; register skew 31.5 ps
release_1.5_rpe_1g2_ovf,2026-12-23,3281353,6_final,15.8,0.0,10.0,0,0,7479.4,49338,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe_1g2_ovf (29 checks) and its level target; IR 1.98% worse rail; register skew 31.6 ps
release_1.5_rpe_lp,2026-12-23,3281353,6_final,23.5,0.0,9.4,0,0,7218.0,47084,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe_lp (29 checks) and its level target; IR 1.73% worse rail; register skew 36.1 ps
release_1.5_rpe_ar,2026-12-23,3281353,6_final,24.5,0.0,5.0,0,0,7211.9,46372,make signoff SIGNOFF_ARGS=--record from a clean checkout with the lock beside it: SIGNOFF PASS rpe_ar (29 checks) and its level target; IR 2.27% worse rail; register skew 17.4 ps
release_1.5,2026-12-23,3281353,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make signoff from a clean checkout: SIGNOFF PASS for all six levels; exit 0 after 10529 s; all 12 layout hashes of runs/release_1.5.sha256 equal
reproduce_1.5,2026-12-23,3281353,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make reproduce from a clean checkout (build made by hand; fixed in 37dcaf7): six levels rebuilt in 1015 s; all 12 layout hashes equal
ci_1.5,2026-12-23,37dcaf7,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run from a clean checkout with an empty HOME passed in 1334 s beside the release run
confirm_1.5,2026-12-23,b8a2bcb,6_final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make signoff from a clean checkout without --record: SIGNOFF PASS for all six levels with the record check passed; exit 0 after 8707 s; 12 layout hashes equal
ci_1.5b,2026-12-23,b8a2bcb,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run from a clean checkout with an empty HOME passed in 979 s
