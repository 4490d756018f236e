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
