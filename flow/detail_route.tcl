# Eldorado-BAC detailed route

source flow/common.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

# Route on met1 to met4, the layers that open_stage sets
set route_options [list -output_drc $reports_dir/5_2_detail_route.drc.rpt -verbose 1]
detailed_route {*}$route_options

# Repair antennas that the routed wires show, and route again. Each round
# reroutes only the nets near the new diodes.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt]} break
  puts "route: antenna repair round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options
}

# Check routing, antennas and supplies
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt
check_supplies

save_stage 5_2_detail_route
