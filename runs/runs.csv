run,placement,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS (ns),functional setup WNS slow (ns),overflow,DRC count,area (um2),note
place_final,17:55,3_3_detail_place,2.327,0.000,,2.772,0,,,"ideal clocks; scan controls free in the first WNS; global-route estimate shows no overflow on the routing layers"
cts_first_tree,17:18,4_1_cts,0.144,0.000,0.042,,,,,"trial; port registers up to 0.708 ns from the mean before repair"
cts_port_skew,17:55,4_1_cts,0.160,0.000,0.037,,,,,"port-skew repair; farthest 0.296 ns"
grt_overflow,17:55,5_1_global_route (first route),0.062,0.000,0.026,,37,,,"GRT-0116 at three macro-edge gcells; routed with -allow_congestion and stopped when the placement was redone"
cts_1828,18:28,4_1_cts,0.127,0.000,0.036,,,,,"port skew 0.292 ns after moving gated branches up"
grt_sram_clock,18:28,5_1_global_route,0.052,0.000,0.026,,91,,,"574 slew violations with SRAM clk0 at 4.10 ns; the first try stopped at GRT-0232 in antenna repair"
cts_final,18:52,4_1_cts,0.142,0.000,-0.010,1.558,,,,"SRAM clock gates beside their pins; 3 output registers 0.603 ns from the mean"
grt_final,18:52,5_1_global_route,-0.159,-6.943,0.038,,105,,,"global-route parasitics; every miss is scan_en into the staging registers; 469 slew violations"
drt_stall,18:52,5_2_detail_route (stopped),,,,,,343,,"stopped in round 21 of 64; violations between 300 and 600 from round 9"
drt_final,18:52,5_2_detail_route,,,,,,649,,"20 rounds, antenna repair of 75 nets, 6 more rounds; 10 antenna nets left"
final,18:52,6_final,0.034,0.000,0.008,1.597,,649,2695626,"extracted with nominal rules; hold 0.263 ns slow and 0.008 ns fast; 1127 slew violations; 47% utilization"
cts_2319,23:19,4_1_cts,0.155,0.000,0.038,1.285,,,,"352 SRAM input pin buffers; trunk buffers at most 250 um apart; 3 output registers 0.681 ns from the mean"
shift_hold_2319,23:19,4_2_shift_hold,,,0.087,,,,,"shift mode: hold -2.476 ns slow and -1.109 ns fast before, +0.332 and +0.087 after 2395 hold buffers"
grt_2319,23:19,5_1_global_route,0.169,0.000,0.049,0.668,128,,,"190 gap feeds; no route guide over a macro interior (15 um in from its edges); 285 slew violations on global-route parasitics"
drt_2319,23:19,5_2_detail_route,,,,,,0,,"0 violations after 6 rounds; 0 violations and 0 antenna violations after two antenna repair rounds"
eco_2319,23:19,5_3_eco (stopped),,,,,,42209,,"routed repair: DRT-1231 twice, then above 42,000 violations; not used"
final_2319,23:19,6_final,0.585,0.000,-0.062,1.209,,0,2731264,"extracted with the kit's max and min rules; hold -0.062 ns fast; 411 slew violations; 47.1% utilization"
cts_0411,04:11,4_1_cts,2.417,0.000,0.035,,,,,"frozen outline; port registers 0.892 ns before and 0.341 ns after leaf buffers; shift-mode hold repair 115 cells (was 2395)"
grt_0411,04:11,5_1_global_route,0.037,0.000,0.099,1.890,58,,,"no gap feed needed; 60 slew violations on global-route parasitics"
drt_0411,04:11,5_2_detail_route,,,,,,1,,"one met4 spacing fault between a VDD stripe end and sram7_addr1_0_pin, through 30 rounds"
final_0411,04:11,6_final,0.827,0.000,0.043,2.365,,1,2708760,"sign-off --only: hold, port skew, antenna pass; 14 clock pins over 150 ps at tt, 127 slew misses at ss; 45.5% utilization"
drt_0611,04:11,5_2_detail_route (from the tree),,,,,,0,,"pin buffers kept off stripe ends; 0 violations, antenna repair in three rounds"
final_0616,04:11,6_1_fill,0.838,0.000,0.045,2.417,,0,,"whole sign-off run: 25 pass; clock-pin slew at tt, slew at ss and the form of two shift exceptions fail"
eco_first,04:11,6_2_eco (clock split among sinks),,,,1.455,,0,,"hold -0.470 ns ss and -0.232 ns ff: split copies on clock-gate outputs, 1.04 ns of slew"
eco_0740,04:11,6_2_eco,0.590,0.000,-0.020,2.256,,0,2713027,"clock repair beside the buffer; 489 cells touched; hold -0.020 ns at ff on the round's own extraction"
eco_tree_unchanged,04:11,6_2_eco (clock tree unchanged),0.752,0.000,0.054,2.382,,0,,"407 cells touched; clock-pin slew at tt left as it was"
second_round_a,04:11,6_3_eco (by hand on the database of 07:40),,,0.050,2.256,,0,,"second round, clock tree unchanged: hold closed; 11 slew pins left on buf_16-driven nets of 700 to 830 um"
second_round_b,04:11,6_3_eco (by hand on the database of 07:40),,,0.038,2.160,,0,,"second round with wires held to 500 um: 421 buffers in 437 nets; 0 slew misses, 0 antenna faults"
release_grt,release,5_1_global_route,0.037,0.000,0.099,1.890,60,,,"release build from a clean checkout at 3dadead, 8 threads; 60 overflow in the final congestion report (58 in grt_0411), routed to 0 violations; 60 slew violations on global-route parasitics; 349 s"
release_drt,release,5_2_detail_route,,,,,,0,,"0 violations and 0 antenna violations; 1201 s"
release_eco_1,release,6_2_eco,0.590,0.000,-0.020,2.256,,0,,"same figures as eco_0740: 489 cells touched, 23 slew misses on the round's own extraction"
release_eco_2,release,6_3_eco,0.375,0.000,0.038,2.159,,0,,"second round on sign-off's parasitics: 482 cells touched, 0 slew misses, 0 antenna faults, net15120 rebuilt"
release_final,release,6_final (signoff_full),0.375,0.000,0.038,2.084,,0,384307,"whole run at 608148b: SIGNOFF PASS, 29 checks; 45.7% utilization"
release_82,release,ECO database (signoff_eco),,,0.038,1.621,,0,384307,"copy of the base at 12.195 ns, 0 rounds: 28 checks pass; frozen and eco_touched_pct fail (tool rows)"
release_run_base,release,6_final (release_base),,,0.038,2.084,,0,384307,"signoff run --release at e023e87: SIGNOFF PASS, 30 checks, record 18 of 18"
release_run_82,release,ECO database (release_eco),,,0.038,1.621,,0,384307,"signoff run --release at e023e87: 29 checks pass; frozen and goals fail on the two tool rows"
release_round_1,release,eco/round_1 (stopped),,,0.038,1.692,,,,"round 1 by hand on the release base at 12.195 ns: repair_design inserted 9 buffers, then repair_timing on a scan-enable path (-0.088 ns, scan_en free) stopped with GRT-0703"
grt0703_trace,release 1.1,eco/round_1 before the fix (stopped),,,0.038,1.692,,,,"old functional session with the scan controls free, under gdb: UnbufferMove on place12645, whose pins lie in gcells 203 and 204, stops in mergeNetsRouting with GRT-0703; 3 of 10 buffers removed one at a time in a fresh session stop so, all with pins in two gcells"
grt0703_fixed,release 1.1,eco/repair.tcl with the scan controls free,,,,,,,,"no incremental route during the edits: removes place12645 (RSZ-0059) and routes the 76 changed nets after legalization"
release_1_1_round_1,release 1.1,eco/round_1,1.570,0.000,0.049,1.570,,0,385226,"round 1 at 12.195 ns on sign-off's parasitics of the base, scan held: 58 buffers for slew and long wires, 8 hold buffers, 12 resized, 6 moved; 0 DRC; figures on the round's own extraction"
release_1_1_base,release 1.1,6_final (signoff_full),,,0.038,2.084,,0,384307,"make signoff at 5d61b7f in the build begun at 786b7ef: SIGNOFF PASS, 29 checks; figures equal to release 1.0"
release_1_1_82,release 1.1,ECO database (signoff_eco),,,0.050,1.492,,0,385226,"output of round 1: SIGNOFF PASS, 30 checks; frozen 66 added, 0 removed, 12 resized, 6 moved, 0.23%"
release_1_1_run_base,release 1.1,6_final (release_base),,,0.038,2.084,,0,384307,"signoff run --release at f84208b: SIGNOFF PASS, 30 checks, record 18 of 18"
release_1_1_run_82,release 1.1,ECO database (release_eco),,,0.050,1.492,,0,385226,"signoff run --release at f84208b: SIGNOFF PASS, 31 checks, record 19 of 19"
grade_100_base,release 1.1 base,6_final at 10.000 ns (eco/grade_timing.tcl),-0.503,-2.823,0.038,-0.399,,,384307,"sign-off's parasitics of the released base; period-only SDC; 15 endpoints below 0, scan_in[0] path worst; -0.399 with the grade SDC's two scan bounds"
grade_100_attempt_1,trial,round (eco/round.tcl) own extraction,-0.005,-0.005,0.049,-0.005,,0,,"margin 0.10 ns, no skew; estimate +0.104 lost 0.109 ns to routing; 3 slew misses on net6263; 148 cells"
grade_100_attempt_2,trial,round (eco/grade_round.tcl) own extraction,-0.033,-0.033,0.049,0.161,,0,,"delay at resampler stage 2, margin 0.25 ns; setup repair stopped at +0.146 on the lane-0 detector (RSZ-0062); worst scan_in[1]"
grade_100_attempt_3,trial,round own extraction,-0.297,-0.297,0.049,0.188,,0,,"delays at resampler stage 2 and lane-0 detector stage 1; scan_in[1] path rebuffered to -0.297, led to its bound"
grade_100_trial_round_1,trial,round 1 own extraction,0.187,0.000,0.049,0.187,,0,,"both delays and both scan bounds, 7 threads; 3 slew misses; 139 cells"
grade_100_trial_round_2,trial,round 2 own extraction,0.253,0.000,0.054,0.253,,0,,"on round 1's extraction; 0 slew misses; 16 cells more"
grade_100_trial_signoff,trial,trial round 2 (signoff_100_dev),,,0.054,0.253,,0,385580,"whole run without --record at 8351e22 on the 7-thread trial rounds: 30 checks pass, record not run; 0.43% touched, 93.7 mW"
release_1_2_base,release 1.2,6_final (signoff_full),,,0.038,2.084,,0,384307,"make signoff at f76e08b in the clean build begun at 10053a3: SIGNOFF PASS, 29 checks; final DEF and figures equal to release 1.1"
release_1_2_82,release 1.2,ECO database (signoff_eco),,,0.050,1.492,,0,385226,"output of round 1: SIGNOFF PASS, 30 checks; figures equal to release 1.1"
release_1_2_100,release 1.2,grade database (signoff_100),,,0.054,0.253,,0,385581,"output of grade rounds 1 and 2: SIGNOFF PASS, 30 checks; frozen 92 added, 0 removed, 44 resized, 18 moved, 0.43%"
release_1_2_run_base,release 1.2,6_final (release_base),,,0.038,2.084,,0,384307,"signoff run --release at 833fa19: SIGNOFF PASS, 30 checks, record 18 of 18"
release_1_2_run_82,release 1.2,ECO database (release_eco),,,0.050,1.492,,0,385226,"signoff run --release at 833fa19: SIGNOFF PASS, 31 checks, record 19 of 19"
release_1_2_run_100,release 1.2,grade database (release_100),,,0.054,0.253,,0,385581,"signoff run --release at 833fa19: SIGNOFF PASS, 31 checks, record 19 of 19"
compact_place_1,compact,3_3_detail_place,2.214,0.000,,2.214,,,,"derivative, 472 rows, timing-driven at density 0.5, 6 threads; 64.0% with the trees (make compact-check-floorplan)"
compact_cts_1,compact,4_3_capture_hold,1.948,0.000,0.047,,,,,"pixel tree 0.851 ns on placement estimates after flow/compact/balance.tcl (1.402 ns as built); cfg mean 0.039 ns from the pixel mean"
compact_grt_1,compact,5_1_global_route,0.606,0.000,0.060,0.606,1994,,,"overflow 1,994 (1,429 horizontal) in the channel at the column's mouth; 4 pixel port registers over 0.5 ns (0.679 ns)"
compact_drt_1,compact,5_2_detail_route (stopped),,,,,1994,940,,"violations 23,649 to 940 in 8 iterations, stalling; stopped"
compact_place_2,compact,3_3_detail_place,2.337,0.000,,2.337,,,,"routability-driven at density 0.5; 2.93% inflation"
compact_grt_2,compact,5_1_global_route,0.499,0.000,-0.080,0.499,1775,,,"overflow 1,775, mostly resampler and register block nets at the column's mouth; not routed"
compact_place_3,compact,3_3_detail_place,2.058,0.000,,2.058,,,,"routability-driven at density 0.35; pixel tree 1.883 ns on placement estimates after the balance"
compact_grt_3,compact,5_1_global_route,0.656,0.000,0.027,0.656,1411,,,"overflow 1,411 (621 in gcells without capacity); 2 pixel port registers over 0.5 ns; not routed"
release_1_3_base,release 1.3,6_final (signoff_full),,,0.038,2.084,,0,384307,"whole run in the clean build on the new machine: SIGNOFF PASS, 29 checks; runs/signoff.csv unchanged"
release_1_3_82,release 1.3,ECO database (signoff_eco),,,0.050,1.492,,0,385226,"SIGNOFF PASS, 30 checks; figures equal to release 1.2"
release_1_3_100,release 1.3,grade database (signoff_100),,,0.054,0.253,,0,385581,"SIGNOFF PASS, 30 checks; figures equal to release 1.2"
release_1_3_run_base,release 1.3,6_final (release_base),,,0.038,2.084,,0,384307,"signoff run --release at c170b6c: SIGNOFF PASS, 30 checks, record 18 of 18"
release_1_3_run_82,release 1.3,ECO database (release_eco),,,0.050,1.492,,0,385226,"signoff run --release at c170b6c: SIGNOFF PASS, 31 checks, record 19 of 19"
release_1_3_run_100,release 1.3,grade database (release_100),,,0.054,0.253,,0,385581,"signoff run --release at c170b6c: SIGNOFF PASS, 31 checks, record 19 of 19"
release_1_4_first_base,release 1.4,6_final (signoff_full),,,0.017,2.013,82,0,388237,"24-bit RTL; whole run stopped once electrical and clocks had failed: a port-skew clkbuf_1 drove two resampler registers and clkload134 (10 pins over 0.5 ns at ss, 355.78 ps at tt)"
release_1_4_second_6_3,release 1.4,6_3_eco,,,0.018,2.014,82,0,,"clock-net mend; the round's own figures: 6 pins at 0.516 to 0.518 ns on the net of resampler digit_q[41], which repair_design left; not signed off"
release_1_4_base,release 1.4,6_final (signoff_full),,,0.017,2.013,82,0,388134,"buf_8 beside digit_q[41]: SIGNOFF PASS, 29 checks"
release_1_4_82_round_1,release 1.4,ECO round 1 (own extraction),,,0.025,1.550,,0,,"96 cells touched (0.27% of 36,148); no setup repair needed"
release_1_4_100_first,release 1.4,grade database (signoff_100),-0.254,-0.411,0.035,,,0,389413,"SIGNOFF FAIL: slack and exceptions; the SDC bounded the scan-input paths to the 16-bit base's chain heads by name"
release_1_4_82,release 1.4,ECO database (signoff_eco),,,0.025,1.551,,0,389103,"SIGNOFF PASS, 30 checks; 96 cells touched (0.27% of 36,148)"
release_1_4_100,release 1.4,grade database (signoff_100),,,0.042,0.281,,0,389385,"scan-input bounds by port: SIGNOFF PASS, 30 checks; 119 cells touched (0.33% of 36,148)"
release_1_4_run_base,release 1.4,6_final (release_base),,,0.017,2.013,,0,388134,"signoff run --release at 57d7daa: SIGNOFF PASS, 30 checks, record 18 of 18"
release_1_4_run_82,release 1.4,ECO database (release_eco),,,0.025,1.551,,0,389103,"signoff run --release at 74d4701: SIGNOFF PASS, 31 checks, record 19 of 19"
release_1_4_run_100,release 1.4,grade database (release_100),,,0.042,0.281,,0,389385,"signoff run --release at 74d4701: SIGNOFF PASS, 31 checks, record 19 of 19"
