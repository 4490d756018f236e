# Eldorado-BAC 100 MHz, round 1 of releases 1.2 and 1.3
#
# Retired: this round was made for the base of the 16-bit row-period
# counter and runs, as eco/round_100_1.tcl, at commit 1f3532d. On the
# base of the 24-bit counter the paths that its clock delays served meet
# 10.000 ns without them, and the lane-0 detector's stage-1 branch launches
# the worst path, so a delay there would cost it 0.24 ns. It is kept out of
# the build and CI.

# Repair the base's final database on sign-off's own parasitics of it, at
# the 100 MHz pixel period, with eco/grade_round.tcl
set input build/flow/6_final.odb
set parasitics build/eco/base_signoff/parasitics
set sdc build/eco100/eldorado_bac_100.sdc
set output build/eco100/round_1/eldorado_bac_100
set clock_slew 0
set scan_held 1

# Useful skew at the cause of the resampler's misses. On the release 1.2
# base at ss the stage-2 gate (352 registers, among them every early_q
# register) took its clock 2.598 ns after the pin, and its registers
# captured 0.49 to 0.64 ns before the coefficient branch that launches
# into them. A delay cell ahead of the gate moves the branch 0.362 ns
# later at ss and 0.131 ns at ff; there, paths out of the branch kept at
# least 1.354 ns of setup slack, and hold into it had at least 0.179 ns at
# ff (runs/eco_100.rst).
#
# On the same base the lane-0 detector's imbalance registers missed by up
# to 0.333 ns on a path of 21 cells from the window, and repair_timing
# stopped at +0.146 ns on it with skew at the resampler alone. Its stage-1
# gate gets a clock buffer, 0.241 ns later at ss and 0.089 ns at ff; paths
# out of that branch kept at least 1.254 ns, and hold into it had at least
# 0.120 ns at ff. The tree's figures on each new base are in its run
# record, and the round's figures and sign-off judge the delays there.
set clock_delays {
  {resampler/gate[2].stage_gate/gate_cell sky130_fd_sc_hd__clkdlybuf4s15_1}
  {g_lane[0].detector/gate[1].stage_gate/gate_cell sky130_fd_sc_hd__clkbuf_4}
}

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
