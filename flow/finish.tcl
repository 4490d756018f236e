# Eldorado-BAC final database

source flow/common.tcl
source flow/stage_reports.tcl
source flow/extract.tcl
set ::clock_tree_built 1
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_2_detail_route"}]
set finish_output [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "6_final"}]
open_stage $finish_input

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
save_stage $finish_output
write_def $flow_dir/$finish_output.def
write_verilog $flow_dir/$finish_output.v
puts "finish: wrote $flow_dir/$finish_output.def and $flow_dir/$finish_output.v"

# Extract the routed wires with the kit's maximum and minimum rules and
# time both corners on them
extract_corners $finish_output
report_port_skew $finish_output
report_corner_timing $finish_output
report_design_area
