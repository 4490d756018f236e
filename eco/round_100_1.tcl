# Eldorado-BAC 100 MHz, round 1

# Repair the base's final database on sign-off's own parasitics of it, at
# the 100 MHz pixel period, with eco/grade_round.tcl
set input build/flow/6_final.odb
set parasitics build/eco/base_signoff/parasitics
set sdc build/eco100/eldorado_bac_100.sdc
set output build/eco100/round_1/eldorado_bac_100
set clock_slew 0
set scan_held 1

# The base's worst path at 10.000 ns runs from the lane-0 detector's
# vertical_q[14] to hf_excess_q[14] (-0.645 ns at ss before the base's
# clock-net mend, runs/release_1_4.rst). Its first cell is hold14712, a
# dlygate4sd3_1 of 1.136 ns at ss that the base's shift-mode hold repair
# put on the register's output for the scan input of
# hf_threshold_held[9], which load_slew13831 drives; every functional load
# lies behind it too. place11436, the buffer that leads to them, is moved
# to the register's own net, so the functional paths lose the delay cell
# and the scan input keeps it.
set hold_bypass {
  {g_lane[0].detector/place11436/A hold14712}
}

# No clock delays: the resampler's early_q paths, which the grade's
# earlier base delayed the stage-2 branch for, meet 10.000 ns here
# (+0.200 ns at ss), and the repair's setup margin covers them.
set clock_delays {}

# Setup margin: on the release 1.2 base the first attempt's repair read
# +0.104 ns on its estimates, its own extraction -0.005 ns (0.109 ns lost
# to routing), and at 82 MHz sign-off read 0.078 ns less than the round's
# own extraction; 0.25 ns leaves about 0.06 ns over both (runs/eco_100.rst).
set setup_margin 0.25

# Hold, slew, capacitance and wire margins as in the 82 MHz round
set hold_margin 0.05
set shift_hold_margin 0.05
set slew_margin 20
set cap_margin 10
set max_wire_length 500
