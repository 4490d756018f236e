# Eldorado-BAC compact second routed repair round, settings

# Repair the first round's result on sign-off's parasitics of it, with the
# clock tree as the first round left it and wires held to 500 um, as in
# the base's second round
set input build/compact/6_2_eco.odb
set parasitics build/compact/signoff_parasitics_2/parasitics
set output build/compact/6_3_eco
set views build/flow/views
set clock_slew 0
set max_wire_length 500
