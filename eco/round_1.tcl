# Eldorado-BAC 82 MHz, round 1

# Repair the base's final database on sign-off's own parasitics of it, at
# the 82 MHz pixel period, with the clock tree left as it is
set input build/flow/6_final.odb
set parasitics build/eco/base_signoff/parasitics
set sdc build/eco/eldorado_bac_82.sdc
set output build/eco/round_1/eldorado_bac_82
set clock_slew 0
set scan_held 1

# Setup margin. On the release 1.0 base at 12.195 ns the round read 71 ps
# more setup slack at ss than sign-off did, on the same parasitics
# (runs/eco_82.rst).
set setup_margin 0.10

# Hold margins, as in the base's routed rounds. New delay cells are timed
# on placement estimates until they are routed, and rounds that left the
# clock tree alone then read within 1 ps of their target at sign-off.
set hold_margin 0.05
set shift_hold_margin 0.05

# Slew and capacitance margins, and the longest wire between buffers. On
# an earlier base the placement estimates read a 705 um net at 0.263 ns
# where the extraction read 0.617 ns (runs/routed_repair.rst); with wires
# held to 500 um and these margins the base's second round left no slew or
# capacitance miss at sign-off.
set slew_margin 20
set cap_margin 10
set max_wire_length 500
