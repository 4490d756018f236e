# Eldorado-BAC detailed route

source flow/common.tcl
source flow/stage_reports.tcl
source flow/route_edits.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

# Route on met1 to met4, the layers that open_stage sets. Rounds are capped
# at 30: with no route over a macro the violations should be gone well
# before, and a route that still has some then is stopped and judged at
# sign-off rather than left to run.
set route_options [list -output_drc $reports_dir/5_2_detail_route.drc.rpt -verbose 1]
detailed_route {*}$route_options -droute_end_iter 30

# Repair antennas that the routed wires show, and route the repaired nets
# again, up to three times
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt]} break
  puts "route: antenna repair, round $round"
  repair_routed_antennas -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options -droute_end_iter 10
}

# Check routing, antennas and supplies
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $reports_dir/5_2_detail_route.antenna.rpt
check_supplies

save_stage 5_2_detail_route
