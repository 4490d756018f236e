# Eldorado-BAC detailed route

source flow/common.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

# Route on met1 to met4, the layers that open_stage sets. On the first
# database the violations fell to about 450 by the 5th round and stayed
# between 300 and 600 up to the 21st, so the rounds are cut at 20.
set route_options [list -output_drc $reports_dir/5_2_detail_route.drc.rpt -verbose 1]
detailed_route {*}$route_options -droute_end_iter 20

# Repair antennas that the routed wires show, and route the repaired nets
# again in a few rounds
if {[check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt]} {
  puts "route: antenna repair"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options -droute_end_iter 6
}

# Check routing, antennas and supplies
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt
check_supplies

save_stage 5_2_detail_route
