# Eldorado-BAC 100 MHz, round 2

# Repair round 1's result on its own extraction, with eco/grade_round.tcl
# and no clock delays. Round 1's extraction shows what its placement
# estimates missed: on the release 1.2 base a net of 350 um that it
# rerouted read 0.60 ns of slew against the 0.5 ns limit (runs/eco_100.rst).
set input build/eco100/round_1/eldorado_bac_100.odb
set parasitics build/eco100/round_1/eldorado_bac_100_parasitics
set sdc build/eco100/eldorado_bac_100.sdc
set output build/eco100/round_2/eldorado_bac_100
set clock_slew 0
set scan_held 1

# Margins of round 1
set setup_margin 0.25
set hold_margin 0.05
set shift_hold_margin 0.05
set slew_margin 20
set cap_margin 10
set max_wire_length 500
