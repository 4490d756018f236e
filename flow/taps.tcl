# Eldorado-BAC tap cells

source flow/common.tcl
open_stage 2_3_grid

# Tap every row within the kit's 15 um rule
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
check_supplies

save_stage 2_4_taps
