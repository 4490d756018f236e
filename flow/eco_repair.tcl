# Eldorado-BAC routed repair, functional mode

source flow/eco_session.tcl
set start [clock seconds]

# Open the input and measure it
eco_open $eco_input $eco_sdc
eco_write_cells $eco_dir/$eco_name.input_cells
eco_figures before functional
report_corner_timing ${eco_name}_before

# Record nets, masters and padding misses before editing
set before [net_pins]
set masters [placed_masters]
set padding [eco_padding_misses]

# Take registers off the trunks and split slow clock nets
if {$eco_clock_slew > 0} {
  source flow/clock_repair.tcl
  move_trunk_sinks
  split_slow_clock_nets $eco_clock_slew
}

# Repair slew and capacitance until a pass leaves no fewer violations
set design_options [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
if {$eco_max_wire_length > 0} {
  lappend design_options -max_wire_length $eco_max_wire_length
}
set count [eco_electrical]
for {set pass 1} {$pass <= $eco_design_passes} {incr pass} {
  repair_design {*}$design_options
  set previous $count
  set count [eco_electrical]
  puts "eco: repair_design pass $pass left $count slew, capacitance and fanout violations"
  if {[tcl::mathop::+ {*}$count] == 0 || [tcl::mathop::+ {*}$count] >= [tcl::mathop::+ {*}$previous]} break
}

# Buffer each named net beside its driver, all its loads behind the new
# cell: for a net whose route detours round a crowded area, which the
# placement estimates of repair_design can't see, so that it leaves the
# net over the slew limit on the extracted wires however often it runs
set index 0
foreach entry [eco_setting driver_buffers {}] {
  lassign $entry pin_name cell
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    utl::error FLW 90 "driver buffer: $pin_name is not an output pin of the design"
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set was [get_property $pin slew_max]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  incr index
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_driver_$index -net_name eco_driver_net_$index
  puts [format "eco: %s beside %s for its %d loads, slew at the pin %.3f ns on the input's parasitics" \
    $cell $pin_name [llength $loads] $was]
}

# Repair setup, then hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
puts "eco: [eco_mend_hold functional $eco_hold_margin] delay cells added for hold endpoints that repair_timing left"

# Legalize and route the edited nets globally
eco_legalize $before $masters $padding
eco_figures repaired functional
write_db ${eco_output}_repair.odb
puts "eco: functional repair took [expr {[clock seconds] - $start}] s"
