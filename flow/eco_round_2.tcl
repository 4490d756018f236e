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
