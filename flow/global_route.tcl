# Eldorado-BAC global route

source flow/common.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Leave each layer the capacity that detailed routing needs. The lower two
# layers carry the cell pins and the SRAM pin escapes.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route. The overflow sits on the macros' top edges, where nets from the
# channel to the strips beyond the macro rows cross a row instead of
# going round it through the gaps. It is allowed so that the stage writes
# a database, and the router's extra rounds, which did not lower it, are
# cut to five. Detailed routing then leaves shorts on those nets.
pin_access
set route_options {-allow_congestion -congestion_iterations 5}
global_route {*}$route_options -verbose -congestion_report_file $reports_dir/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route_first

# Repair slew, capacitance and fanout with the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports_dir/5_1_global_route.repair_design.rpt

# Repair setup and hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports_dir/5_1_global_route.repair_timing.rpt

# Protect gates on long nets, the SRAM inputs among them. Each round
# reroutes the repaired nets, which meet the same macro-edge overflow.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_global_route.antenna.rpt

# Check supplies, placement and constraints
check_supplies
check_macros
check_constrained

estimate_parasitics -global_routing
report_port_skew 5_1_global_route
report_corner_timing 5_1_global_route

save_stage 5_1_global_route
