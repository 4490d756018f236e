# Eldorado-BAC 82 MHz, round 1

# Repair the base's final database on sign-off's own parasitics of it, at
# the 82 MHz pixel period, with the clock tree left as it is
set input build/flow/6_final.odb
set parasitics build/eco/base_signoff/parasitics
set sdc build/eco/eldorado_bac_82.sdc
set output build/eco/round_1/eldorado_bac_82
set clock_slew 0
