run,date,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_scan_stitch,2026-12-23,detailed placement,29.1,0.0,,,,,8 chains of 1107 flops and 6 lockup latches; ideal clocks at the slow corner
02_clock_trunk,2026-12-23,clock tree,21.4,0.0,10.1,,,16589,hand trunk and balancing: insertion 332.8 ps and skew 32.9 ps at the slow corner (estimate)
03_route_overflow,2026-12-23,final,22.5,0.0,10.3,0,0,16621,one congested gcell on M6 until the local trees lost their non-default rule
04_shift_hold,2026-12-23,final,16.2,0.0,6.5,0,0,16621,sign-off found shift hold between the trees and unbuffered ports; smp and ring trees balanced to clk_core and port buffers added
05_shift_crossings,2026-12-23,final,8.0,0.0,7.7,0,0,16609,shift hold left out at crossing inputs; scan_in padded in the flow; scan_out buffered; sign-off slack and electrical pass
06_first_signoff_ir,2026-12-24,sign-off,56.7,0.0,2.1,0,0,16650,whole sign-off; IR 4.9/6.0% fixed by denser M5/M7/M8/M9 and a macro grid (2.24%); scan_in and lockup crossing bounded
07_signoff_pass,2026-12-24,sign-off,56.7,0.0,2.1,0,0,16650,whole sign-off PASS after the scan_in crossing entry was dropped; 28 checks passed
08_make_signoff,2026-12-24,sign-off,56.7,0.0,2.1,0,0,16650,make signoff from a clean build after the engine assertions; SIGNOFF PASS with 29 checks and every figure as in run 07
09_hold_eco,2026-12-24,sign-off,56.7,0.0,10.6,0,0,16680,hold ECO on the routed design (433 buffers for 7 endpoints); SIGNOFF PASS with 28 checks and the record written
10_make_signoff_eco,2026-12-24,sign-off,56.7,0.0,10.6,0,0,16680,make signoff from a clean build with the hold ECO stage; SIGNOFF PASS with 29 checks and the record matching run 09
11_mutant_draws,2026-12-24,mutants,,,,,,,signoff --only mutants with seeds 1 to 4 after the new tests; every draw passes its bars; survivors 2/23 and 3/15 have no test
12_final_equivalence,2026-12-24,equivalence,,,,,,,make equiv-final on the layout of run 10: final netlist equal to the RTL with shift off (1709 points) and in functional mode (1717) and to the placed netlist in shift (37153); 8 chains in table order; 70 to 88 s
13_hold_at_cause,2026-12-24,sign-off timing,,,,,,,trials t1 to t14: macro clock branches and shift-only balance of clk_smp and clk_ring; hold buffers 2130 to 255
14_make_signoff_branches,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,make signoff from a clean build at 9f47d39; SIGNOFF PASS with 30 checks and the record matching
15_release,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,signoff --release on the run 14 layout (inputs of 9f47d39); SIGNOFF PASS with 30 checks and the record matching
16_fifo_full,2026-12-24,mutants,,,,,,,overflow run ends with full-FIFO bursts judged by STATUS.overflow at 8 starts; 2/23 and 3/15 caught; draw 2 at 90.0/70.0 and draw 3 at 96.7/95.0
17_drc_draws,2026-12-24,sign-off drc,,,,,0,,signoff --only drc with seeds 1 to 4 on the run 14 layout; 0 judged markers in each; 164 of 325 windows covered with the default draw
18_make_signoff_fifo,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,make signoff from a clean build at c7c8f1a with the full FIFO bursts; SIGNOFF PASS with 30 checks and the record matching; layout as run 14
19_release,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,signoff --release on the run 18 layout at c7c8f1a; SIGNOFF PASS with 30 checks; release 1.0
20_make_signoff,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,make signoff from a clean build at 20b2a37 (clock pins USE CLOCK in the LEF); SIGNOFF PASS with 30 checks; rebuilt 7/7 and record 17/17; layout as run 18
21_eco_development,2026-12-24,ECO routing,,,10.0,0,0,,make eco on release 1.0: 197 changed and 18 new registers proved; 488 cone cells and 18 scan flops added; 360 gates removed; first global route overflowed 2 gcells (adjustment 0.15 fixed it); a resized release cell moved (release cells dont_touch in repair); flow setup 42.2 ps
22_eco_signoff,2026-12-24,sign-off,48.7,0.0,9.1,0,0,8038,make eco-signoff from a clean build at 3119af4: release 1.0 flow then the ECO; SIGNOFF PASS with 31 checks on the ECO configuration (frozen 7/7; goals 5/5: cells_added 512 of 958; cells_moved 0); equivalence off/func/shift proved; own checks passed
23_release_1_1,2026-12-24,sign-off,48.7,0.0,9.1,0,0,8038,signoff --release of the ECO configuration on the run 22 layout at c551cc4; SIGNOFF PASS with 31 checks; release true; release 1.1
24_drc_draws,2026-12-24,sign-off drc,,,,,0,,signoff --only drc with seeds 5 to 9 on release 1.0; 0 judged markers in each; 196 of 325 windows covered by the default draw and seeds 1 to 9
25_make_signoff,2026-12-24,sign-off,127.8,0.0,9.7,0,0,,make signoff from a clean build at f4e6362 (release 1.1 in the repository); SIGNOFF PASS with 30 checks; rebuilt 7/7 and record 17/17; release 1.0 unchanged
26_power_analysis,2026-12-25,sign-off power,,,,,,,release 1.1's layout at TT: power_mw 80.946; macro 63.007; logic 17.940; standard-cell leakage at SS 0.687 mW; enable duty of 431 inferred gates; goals of release 2.0 set from it
27_lowpower_development,2026-12-25,final,40.0,0.0,10.1,0,0,7762,release 2.0 trials: gate copies per flop cluster; faster trunk; macro branches follow the registers; M6 adjustment 0.05; Vt recovery of 7330 cells; placed proof against the RTL inconclusive
28_lowpower_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7762,make lowpower-signoff from a clean build at 96b9414; SIGNOFF FAIL on the record check alone (logic_power_mw had no row)
29_lowpower_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7762,signoff run on run 28's build at 5906cb0; SIGNOFF PASS with 30 checks; goals 5/5; logic 14.415 mW; power 77.429 mW; own checks passed; RTL proof of the placed netlist inconclusive
30_make_signoff,2026-12-25,sign-off,127.8,0.0,9.7,0,0,8018,make signoff from a clean build at fc4c240 with release 2.0's shared flow changes; SIGNOFF PASS with 30 checks; rebuilt 7/7 and record 17/17; release 1.0 unchanged
31_release_2_0,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7762,signoff --release of the low-power configuration on run 28's layout at 7bcb3a3; SIGNOFF PASS with 30 checks; release true; release 2.0
32_lowpower_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7762,make lowpower-signoff from a clean build at b17c37f; SIGNOFF PASS with 30 checks; goals 5/5; own checks passed; final netlist proved against the patched RTL through the ungated and gated synthesis netlists and the placed netlist; layout equal to run 28's; DRC seeds 1 to 11 cover 196 of 325 windows
33_eco_signoff,2026-12-25,sign-off,48.7,0.0,9.1,0,0,8038,make eco-signoff from a clean build at b17c37f (release 1.1); SIGNOFF PASS with 31 checks; figures and layout those of run 22
34_make_signoff,2026-12-25,sign-off,127.8,0.0,9.7,0,0,8018,make signoff from a clean build at b17c37f (release 1.0); SIGNOFF PASS with 30 checks; rebuilt 7/7 and record 17/17; figures those of runs 18 25 and 30
35_spare_plan,2026-12-25,spare plan,,,,,,,staggered grid of 17 um over release 2.0's 8152 clk_core and clk_smp flops; 53 grid points and 18 added; 71 groups of 16 spares and 2 tie cells (1278 cells; 104.6 um2); flops within 17.2 um of a group; goal of 142 rerouted nets set
36_spare_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7866,make spare-signoff from a clean build at 39998f1 (release 2.1); first sign-off run failed the record check alone (no recorded figures); repeated with --release at 508ceb2 on the same build: SIGNOFF PASS with 31 checks and release true; frozen 8/8 with 1278 cells added and 142 nets rerouted
37_metal_change,2026-12-25,metal change,47.0,0.0,8.8,0,0,7866,release 2.2 mapped to 6 spares of g33; 15 nets routed on M2 to M7 with every other net held; changed paths +508.9 ps setup at SS and +54.9 ps hold at FF; frozen 10/10 with nets_rerouted 15; own checks and proofs passed
38_metal_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7866,make metal-signoff from a clean build at ecc3cea (release 2.2); record check failed alone on logic_power_mw; repeated with --release at 508ceb2 on the same build: SIGNOFF PASS with 31 checks and release true; own checks and proofs passed; DRC default draw and seeds 1 to 3 cover 152 of 325 windows
39_final_signoffs,2026-12-25,sign-off,127.8,0.0,9.7,0,0,8018,make signoff from a clean build at 7e2bb60 (release 1.0): SIGNOFF PASS with 30 checks and figures of runs 18 30 and 34; releases 1.1 and 2.0 rebuilt byte for byte with own checks and proofs passed and their sign-off runs not repeated
40_eco_rebuild,2026-12-25,rebuild,,,,,,,make eco-signoff at 7e2bb60 (release 1.1) stopped at its sign-off run; layout and timing models those of run 33; own checks and proofs passed (record of run 39)
41_lowpower_rebuild,2026-12-25,rebuild,,,,,,,make lowpower-signoff at 7e2bb60 (release 2.0) stopped at its sign-off run; layout and timing models those of run 32; own checks and proofs passed (record of run 39)
42_make_signoff,2026-12-25,sign-off,127.8,0.0,9.7,0,0,8018,make signoff from an empty build folder at 9d32b43 (release 1.0); SIGNOFF PASS with 30 checks in one sign-off run; own checks proofs and hold trace passed; layout of run 39; 51 min; peak 18.9 GiB summed
43_eco_signoff,2026-12-25,sign-off,48.7,0.0,9.1,0,0,8038,make eco-signoff from an empty build folder at 9d32b43 (release 1.1); SIGNOFF PASS with 31 checks in one sign-off run; frozen 7/7; own checks and proofs passed; layout of run 40; 147 min with 98 waiting; peak 22.1 GiB summed
44_lowpower_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7762,make lowpower-signoff from an empty build folder at 9d32b43 (release 2.0); SIGNOFF PASS with 30 checks in one sign-off run; own checks and proofs passed; layout of run 41; 137 min with 86 waiting; peak 18.1 GiB summed
45_spare_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7866,make spare-signoff SIGNOFF_OPTIONS=--release from an empty build folder at 9d32b43 (release 2.1); SIGNOFF PASS with 31 checks and release true in one sign-off run; own checks and proofs passed; layout of run 36; 122 min with 56 waiting; peak 21.9 GiB summed
46_metal_signoff,2026-12-25,sign-off,47.0,0.0,8.8,0,0,7866,make metal-signoff SIGNOFF_OPTIONS=--release from an empty build folder at 9d32b43 (release 2.2); SIGNOFF PASS with 31 checks and release true in one sign-off run; own checks and proofs passed; layout of run 38; 96 min with 21 waiting; peak 22.5 GiB summed
47_drc_draws,2026-12-25,drc,,,,,0,,DRC seeds 4 7 13 14 15 19 21 30 46 50 on release 2.2's layout (run 46's); 0 judged markers; with the default draw and seeds 1 to 3 221 of 325 windows; the g33 window checked by seeds 14 and 19; 6 of the change's 33 windows never checked each mostly over a macro
48_release_2_3_first,2026-12-26,sign-off,43.9,0.0,8.9,0,0,7818,release 2.3's first layout (make r23); Vt recovery stopped 0.2 ps under its margin until a round off the failing paths is undone whole; sign-off run FAIL on the record alone with 30 checks passing; output gate at 86.5% of the core width outside its region
49_release_2_3_gate,2026-12-26,sign-off (record),45.8,0.0,8.8,0,,7828,regional gates kept inside their regions; figures recorded (78.075 mW); own clock report FAIL: 82.8 ps clk_core skew with the macros as a lockup latch ended 11 ps after every register
50_r23_signoff_stopped,2026-12-26,layout,,,,,,,make r23-signoff at cd19590 stopped during its layout after run 49's clock report failed
51_release_2_3_aim,2026-12-26,sign-off (record),46.3,0.0,8.2,0,,7875,macro clock aim 47 ps; skew with the macros 53.0 ps; own checks and proofs passed; figures recorded (78.201 mW); the released layout
52_r23_signoff_models,2026-12-26,sign-off,,,,,,,make r23-signoff at 26994ae stopped after the rebuilt check failed on six timing models that were run 48's
53_r23_signoff_goal,2026-12-26,sign-off,46.3,0.0,8.2,0,0,7875,make r23-signoff SIGNOFF_OPTIONS=--release at 35ddf5e; SIGNOFF FAIL on nets_rerouted alone (124 against 126 from the older spare plans) with 30 checks passing
54_r23_signoff,2026-12-26,sign-off,46.3,0.0,8.2,0,0,7875,make r23-signoff SIGNOFF_OPTIONS=--release from an empty build folder at 4f89d84 (release 2.3); SIGNOFF PASS with 31 checks and release true; own checks and proofs passed; layout of run 51; 39 min; peak 21.4 GiB summed
55_r23_drc_draws,2026-12-26,drc,,,,,0,,DRC seeds 1 to 4 on release 2.3's layout (run 54's); 0 judged markers; with the default draw 167 of 325 windows; 69 of the 158 never checked at least half over a macro
56_make_signoff_stopped,2026-12-26,sign-off,,,,,,,make signoff at a11e251 in a clone where the lock check had no lock to compare; stopped after 5 min during release 1.0's sign-off run and started again as run 57
57_make_signoff,2026-12-26,sign-off,,,,,0,,make signoff from an empty build folder at a11e251: releases 1.0 2.0 2.3 1.1 2.1 2.2 each SIGNOFF PASS in one sign-off run (30 30 31 31 31 31 checks; release true for 2.1 to 2.3) with own checks and proofs passed; setup +127.8 +47.0 +46.3 +48.7 +47.0 +47.0 ps; hold +9.7 +8.8 +8.2 +9.1 +8.8 +8.8 ps; final DEFs of 1.0 to 2.2 byte for byte runs 42 to 46's; 148 min; peak 22.5 GiB summed
