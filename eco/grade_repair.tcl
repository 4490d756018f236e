# Eldorado-BAC speed-grade repair, functional mode
#
# The functional repair of eco/repair.tcl with three more steps: delay
# cells put ahead of named clock gates, which move a gated clock branch
# later where its registers capture too early (useful skew), functional
# loads taken off named shift-mode hold delay cells, and a second pass of
# repair_design after the setup repair, whose resizing can load a long net
# past the slew limit. The 82 MHz round keeps eco/repair.tcl
# unchanged, since its content stamp hashes it.

source flow/eco_session.tcl
set start [clock seconds]

# Open the input without its fill, on sign-off's parasitics. No incremental
# global route is open while the resizer edits: when timing repair removes
# a buffer whose input and output pins lie in different gcells, the router
# can't join the routes of the two nets (GRT-0703) and the session stops.
# The nets that the repairs change are routed globally after legalization.
eco_read $eco_input $eco_sdc
remove_fillers
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
est::set_parasitics_src placement
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
puts "eco: opened $eco_input with $eco_sdc, $unrouted nets without wires estimated from placement"

# Measure the input
eco_write_cells $eco_dir/$eco_name.input_cells
eco_figures before functional
report_corner_timing ${eco_name}_before

# Hold the scan controls as the func mode holds them. The base flow leaves
# them free so that the scan-enable nets are buffered, but at the ECO's
# period the round would then take shift paths, which only the 25 MHz
# shift mode runs, for setup misses.
set controls [get_ports {scan_en scan_mode}]
set scan_held [eco_setting scan_held 1]
if {$scan_held} {
  set_case_analysis 0 $controls
  puts "eco: scan_en and scan_mode held at 0"
} else {
  puts "eco: scan_en and scan_mode left free"
}
puts "eco: margins setup $eco_setup_margin ns, hold $eco_hold_margin ns, slew $eco_slew_margin%, capacitance $eco_cap_margin%, wires $eco_max_wire_length um"

# Record nets, masters and padding misses before editing
set before [net_pins]
set masters [placed_masters]
set padding [eco_padding_misses]

# Useful skew: put a delay cell ahead of each named clock gate, beside the
# gate, and report the clock's latency at the gate's clock pin before and
# after, at each corner
proc gate_latency {gate} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $gate/CLK] vertices] 0] rise]
  if {![dict size $times]} { utl::error FLW 85 "no clock reaches $gate/CLK" }
  set corners [lindex [dict values $times] 0]
  return [join [lmap corner {slow fast} { format "%s %.3f" $corner [expr {[dict get $corners $corner] * 1e9}] }] ", "]
}
set block [ord::get_db_block]
set index 0
foreach entry [eco_setting clock_delays {}] {
  lassign $entry gate cell
  if {[get_cells -quiet $gate] eq ""} { utl::error FLW 86 "clock gate $gate is not in the design" }
  set was [gate_latency $gate]
  lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] x y
  incr index
  insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_skew_$index -net_name eco_skew_net_$index
  # insert_buffer adds a number to the names that it is given, so the new
  # cell is found as the driver of the gate's clock pin
  set net [[sta::sta_to_db_pin [get_pins $gate/CLK]] getNet]
  set skew_cell ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set skew_cell [$iterm getInst] }
  }
  if {$skew_cell eq "" || [[$skew_cell getMaster] getName] ne $cell} {
    utl::error FLW 87 "no $cell drives $gate/CLK after insert_buffer"
  }
  $net setSigType CLOCK
  puts "eco: $cell [$skew_cell getName] ahead of $gate/CLK, latency at the pin from $was ns to [gate_latency $gate] ns"
}

# Take named functional loads off a shift-mode hold delay cell: each entry
# is a load pin and a delay cell behind whose output the pin now lies, and
# the pin is moved to the net at the cell's input. The base's shift-mode
# hold repair puts such a cell on a register's output when the scan input
# of the next register in the chain needs it, and the functional loads
# behind the cell then carry its delay too. The hold repairs that follow
# time the moved pins again.
foreach entry [eco_setting hold_bypass {}] {
  lassign $entry pin_name cell_name
  set pin [get_pins -quiet $pin_name]
  set cell [get_cells -quiet $cell_name]
  if {$pin eq "" || $cell eq ""} { utl::error FLW 88 "hold bypass: $pin_name or $cell_name is not in the design" }
  set cell_inst [sta::sta_to_db_inst $cell]
  if {![string match *dlygate* [[$cell_inst getMaster] getName]]} {
    utl::error FLW 89 "hold bypass: $cell_name is a [[$cell_inst getMaster] getName], not a delay cell"
  }
  set source_net [[$cell_inst findITerm A] getNet]
  set iterm [sta::sta_to_db_pin $pin]
  set was [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $source_net
  puts "eco: $pin_name moved from net $was to net [$source_net getName], ahead of $cell_name"
}

# Repair slew and capacitance until a pass leaves no fewer violations
set design_options [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin]
if {$eco_max_wire_length > 0} {
  lappend design_options -max_wire_length $eco_max_wire_length
}
set count [eco_electrical]
puts "eco: $count slew, capacitance and fanout violations before repair"
for {set pass 1} {$pass <= $eco_design_passes} {incr pass} {
  repair_design {*}$design_options
  set previous $count
  set count [eco_electrical]
  puts "eco: repair_design pass $pass left $count slew, capacitance and fanout violations"
  if {[tcl::mathop::+ {*}$count] == 0 || [tcl::mathop::+ {*}$count] >= [tcl::mathop::+ {*}$previous]} break
}

# Repair setup, then slew and capacitance once more, then hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
puts "eco: [eco_electrical] slew, capacitance and fanout violations after the setup repair"
repair_design {*}$design_options
puts "eco: repair_design after the setup repair left [eco_electrical] slew, capacitance and fanout violations"
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
puts "eco: [eco_mend_hold functional $eco_hold_margin] delay cells added for hold endpoints that repair_timing left"

# Legalize with every cell that kept its master held, so that only new and
# resized cells move
set held [hold_cells $masters]
detailed_placement
release_cells $held
set new {}
foreach name [eco_padding_misses] {
  if {$name ni $padding} { lappend new $name }
}
if {[llength $new]} {
  utl::error FLW 81 "legalization put [llength $new] cells inside a tie cell's padding: [join $new {, }]"
}
puts "eco: placement legal, [llength $padding] tie cells of the input inside padding as before"

# Find the nets whose pins changed, new nets among them, and drop their
# wires and guides
set block [ord::get_db_block]
set changed {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend changed $name
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] nets changed, their wires dropped"

# Route them globally. Each is rebuilt as a new net of the same name, pins
# and rule, which the incremental route takes as a net to route.
global_route -start_incremental
foreach name $changed {
  set old [$block findNet $name]
  set net [odb::dbNet_create $block ${name}_eco_rebuilt]
  $net setSigType [$old getSigType]
  $net setNonDefaultRule [$old getNonDefaultRule]
  $net setDoNotTouch [$old isDoNotTouch]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $old
  $net rename $name
}
global_route -end_incremental
set unguided [lmap net [eco_unguided_nets] { $net getName }]
if {[llength $unguided]} {
  utl::error FLW 82 "[llength $unguided] nets have no guides: [join $unguided {, }]"
}
puts "eco: [llength $changed] nets routed globally"

# Measure and write the result
if {$scan_held} { unset_case_analysis $controls }
eco_figures repaired functional
write_db ${eco_output}_repair.odb
puts "eco: functional repair took [expr {[clock seconds] - $start}] s"
