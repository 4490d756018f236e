# Eldorado-BAC final database

source flow/common.tcl
source flow/stage_reports.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route

# Fill the empty sites. Fill cells hold no metal above li1, so the routed
# wires stay as they are.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final database, DEF and netlist ahead of extraction, which
# drops the router's patches
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "finish: wrote $flow_dir/6_final.def and $flow_dir/6_final.v"

# Extract the routed wires with the kit's maximum and minimum rules and
# time both corners on them
extract_corners 6_final
report_port_skew 6_final
report_corner_timing 6_final
report_design_area
