# Eldorado-BAC repair on the routed database
#
# Takes the routed wires' parasitics, extracted in a session of its own
# with the kit's maximum rules for the slow corner and its minimum rules
# for the fast one, as sign-off does, repairs slew, capacitance, setup and
# hold on them, and routes only what changed.

source flow/common.tcl
source flow/stage_reports.tcl
source flow/extract.tcl
source flow/gaps.tcl
source flow/route_edits.tcl
source flow/route_retry.tcl
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_detail_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
open_stage $eco_input
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
exec env STAGE=$eco_input openroad -no_init -exit -threads 8 flow/extract_spef.tcl >@ stdout 2>@ stderr
read_corners $eco_input
report_corner_timing ${eco_output}_before

set before [net_pins]
set masters [placed_masters]

# Repair on the extracted wires. Cells that kept their master stay where
# they are, so that only new and resized cells move in legalization.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
feed_through_gaps eco
set held [hold_cells $masters]
# Tie cells need a site of space on each side, which diodes placed beside
# them in detailed routing can take, so they are free to move
foreach inst $held {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { $inst setPlacementStatus PLACED }
}
detailed_placement
release_cells $held
check_placement -verbose

# Route again every net whose pins changed or moved, with antennas
# repaired on the new global routes and again on the detailed ones
puts "eco: wires of [drop_changed_wires $before] nets dropped"
global_route -end_incremental -allow_congestion
repair_routed_antennas -iterations 3 -ratio_margin 30 -allow_congestion
set route_options [list -output_drc $reports_dir/$eco_output.drc.rpt -verbose 1]
detailed_route_again {*}$route_options -droute_end_iter 20
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports_dir/$eco_output.antenna.rpt]} break
  puts "eco: antenna repair, round $round"
  repair_routed_antennas -iterations 1 -ratio_margin 10
  detailed_route_again {*}$route_options -droute_end_iter 10
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $reports_dir/$eco_output.antenna.rpt
check_supplies

save_stage $eco_output

# Time the result on fresh extraction
extract_corners $eco_output
report_port_skew $eco_output
report_corner_timing $eco_output
