# Eldorado-BAC second routed repair round, settings
#
# Repairs the first round's result on sign-off's parasitics of it, with the
# clock tree as the first round left it. The first round times the clock
# nets and the new net segments that it edits on placement estimates, which
# ignore the detours round the SRAMs, so that the extracted wires showed
# hold and slew misses that this round sees and repairs.
set input build/flow/6_2_eco.odb
set parasitics build/flow/signoff_parasitics_2/parasitics
set output build/flow/6_3_eco
set clock_slew 0

# The placement estimates of the round read a fraction of the extracted
# resistance of long nets (repair_design's own bound is 4,206 um), and
# nets of 700 to 830 um between buffers reached 0.62 ns of slew at ss once
# routed. Wires between buffers are held to 500 um.
set max_wire_length 500

# repair_design left the net of resampler/lane_path[1].digit_q[41] at
# 0.518 ns of slew at ss on sign-off's parasitics of the 24-bit base (six
# pins over 0.5 ns, runs/release_1_4.rst): its sdfxtp_4 drives 0.113 pF,
# 0.103 pF of it wire, to loads within 120 um, since the route detours.
# A buf_8 beside the register takes the five loads.
set driver_buffers {
  {{resampler/lane_path[1].digit_q[41]$_DFF_P_/Q} sky130_fd_sc_hd__buf_8}
}
