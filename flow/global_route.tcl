# Eldorado-BAC global route

source flow/common.tcl
source flow/stage_reports.tcl
source flow/gaps.tcl
set ::clock_tree_built 1
open_stage 4_2_shift_hold
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Leave each layer the capacity that detailed routing needs. The lower two
# layers carry the cell pins and the SRAM pin escapes.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Close the macros to signal routing, all but a 15 um band along each edge
# where the pins are reached. Their views leave gaps in the met3 and met4
# obstructions, and on the first route four nets from the channel to the
# strips beyond the macro rows were routed straight across g_macro[2] and
# g_macro[6] there: all 649 violations that detailed routing left, the
# shorts that sign-off found, and the LVS faults, lay on those four nets.
set macro_band 15.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] + $macro_band}] [expr {[ord::dbu_to_microns [$box yMin]] + $macro_band}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $macro_band}] [expr {[ord::dbu_to_microns [$box yMax]] - $macro_band}]]
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Feed the nets between the channel and the strips through the gaps
feed_through_gaps grt
detailed_placement

# Route. Overflow is allowed so that the stage writes a database with
# the congestion report, and the router's extra rounds are cut to five;
# the stage's log gives the overflow that remains.
pin_access
set route_options {-allow_congestion -congestion_iterations 5}
global_route {*}$route_options -verbose -congestion_report_file $reports_dir/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route_first

# Repair slew, capacitance and fanout with the routed wires, with 20% to
# spare for the kit's maximum wire parasitics at sign-off
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
feed_through_gaps grt_design
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports_dir/5_1_global_route.repair_design.rpt

# Repair setup and hold at both corners. Hold gets 0.1 ns to spare: on the
# first routed database the extracted fast corner took up to 0.11 ns more
# from scan links than this estimate did.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 -verbose
global_route -start_incremental
feed_through_gaps grt_timing
detailed_placement
global_route -end_incremental {*}$route_options -congestion_report_file $reports_dir/5_1_global_route.repair_timing.rpt

# Protect gates on long nets
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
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
