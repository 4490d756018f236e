# Eldorado-BAC detailed placement

source flow/common.tcl
open_stage 3_2_scan_chains
set_repair_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# Legalize. A tie cell next to some cells breaks the n-well rule (npc.2),
# so it gets one site of space on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Check supplies, grid and constraints
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained
check_exceptions

report_stage_timing 3_3_detail_place

save_stage 3_3_detail_place
