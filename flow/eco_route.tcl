# Eldorado-BAC routed repair, detailed route and fill

source flow/eco_session.tcl
source flow/route_retry.tcl
set start [clock seconds]
set edited ${eco_output}_edited.odb

# Open the edited database
eco_read_libraries
read_db $edited
read_constraints $eco_sdc
set_wire_models

# Every edited net needs its guides, or the detailed router leaves it open
set unguided [lmap net [eco_unguided_nets] { $net getName }]
if {[llength $unguided]} {
  utl::error FLW 83 "[llength $unguided] nets have neither wires nor guides: [join $unguided {, }]"
}

# Route the nets without wires. A pin without an access point stops the
# router; the wires of its net are dropped and the session ends with code
# 3, so that the round starts the route again on a fresh database.
set route_options [list -output_drc $eco_reports/$eco_name.drc.rpt -verbose 1]
set pins [detailed_route_catching_access {*}$route_options -droute_end_iter $eco_route_iterations]
if {[llength $pins]} {
  puts "eco: [llength $pins] pins without access ([join $pins {, }]), wires of [drop_pin_nets $pins] nets dropped"
  write_db $edited
  exit 3
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"

# Repair antennas on the routed wires and route the repaired nets again,
# up to twice
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $eco_reports/$eco_name.antenna.rpt]} break
  puts "eco: antenna repair, round $round"
  set cells [llength [[ord::get_db_block] getInsts]]
  repair_routed_antennas -iterations 1 -ratio_margin 10
  if {[llength [[ord::get_db_block] getInsts]] == $cells} {
    puts "eco: antenna repair placed no diode"
    break
  }
  set pins [detailed_route_catching_access {*}$route_options -droute_end_iter 10]
  if {[llength $pins]} {
    utl::error FLW 80 "[llength $pins] pins without access after antenna repair: [join $pins {, }]"
  }
  set violations [detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $eco_reports/$eco_name.antenna.rpt]

# Stop on any net of two pins or more that the route left without wires
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} {
  utl::error FLW 84 "[llength $open] nets have no wires after detailed routing: [join $open {, }]"
}
puts "eco: every net of two pins or more has its wires"

# Fill the empty sites, connect supplies and check
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
check_supplies

# Count the cells that the round added, removed, resized and moved,
# leaving out fill, taps and antenna diodes; new diodes are counted apart
proc physical_only {master} {
  foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__diode_*} {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}
set input [eco_read_cells $eco_dir/$eco_name.input_cells]
set counts [dict create added 0 removed 0 resized 0 moved 0 diodes 0 cells 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sky130_fd_sc_hd__diode_* $master] && ![dict exists $input $name]} {
    dict incr counts diodes
  }
  if {[[$inst getMaster] isBlock] || [physical_only $master]} continue
  if {![dict exists $input $name]} {
    dict incr counts added
    continue
  }
  dict incr counts cells
  lassign [dict get $input $name] old_master x y orient
  if {$old_master ne $master} {
    dict incr counts resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
  }
}
set block [ord::get_db_block]
dict for {name entry} $input {
  set master [lindex $entry 0]
  if {[physical_only $master] || [string match sky130_sram* $master]} continue
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    dict incr counts cells
  }
}

# Report the count against the cells of the input
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set line [list changes {*}$counts touched $touched touched_percent [format %.2f [expr {100.0 * $touched / [dict get $counts cells]}]] \
  drc $violations antennas $antennas]
set channel [open $eco_reports/$eco_name.figures a]
puts $channel $line
close $channel
puts "eco figures: $line"

# Write the round's database
write_db $eco_output.odb
puts "eco: wrote $eco_output.odb"
puts "eco: detailed route and fill took [expr {[clock seconds] - $start}] s"
