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

# Repair setup, then hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
puts "eco: [eco_mend_hold functional $eco_hold_margin] delay cells added for hold endpoints that repair_timing left"

# Legalize and route the edited nets globally
eco_legalize $before $masters $padding
eco_figures repaired functional
write_db ${eco_output}_repair.odb
puts "eco: functional repair took [expr {[clock seconds] - $start}] s"
