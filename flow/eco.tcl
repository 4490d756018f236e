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
set ::clock_tree_built 1
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_detail_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
open_stage $eco_input
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
# Each net's pins, with their cell's place, orientation and master, to
# find the nets that the repair touches. A wire left on a resized or moved
# cell's pin is bent to the pin's new place, which the router cannot read.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

exec env STAGE=$eco_input openroad -no_init -exit -threads 8 flow/extract_spef.tcl >@ stdout 2>@ stderr
read_corners $eco_input
report_corner_timing ${eco_output}_before

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair on the extracted wires. Cells that kept their master stay where
# they are, so that only new and resized cells move in legalization.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
feed_through_gaps eco
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
set route_options [list -output_drc $reports_dir/$eco_output.drc.rpt -verbose 1]
detailed_route {*}$route_options -droute_end_iter 20
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports_dir/$eco_output.antenna.rpt]} break
  puts "eco: antenna repair, round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_options -droute_end_iter 10
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $reports_dir/$eco_output.antenna.rpt
check_supplies

save_stage $eco_output

# Time the result on fresh extraction
extract_corners $eco_output
report_port_skew $eco_output
report_corner_timing $eco_output
