# Eldorado-BAC compact clock trees

source flow/common.tcl
source flow/stage_reports.tcl
open_stage 3_3_detail_place
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find a place for a cell of the given master just outside the macro edge
# nearest to a macro pin, gap um away from the edge
proc beside_pin {iterm master gap} {
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [ord::microns_to_dbu $gap]
  set distances [dict create \
    west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}] \
    south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west { set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}] }
    east { set x [expr {[$macro_box xMax] + $gap}] }
    south { set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}] }
    north { set y [expr {[$macro_box yMax] + $gap}] }
  }
  return [list $x $y]
}

# Move a cell below or above a macro pin off any met4 supply stripe that
# ends between the cell and the macro edge. The core grid's stripes stop
# 2.6 um short of the macros, and where one ended under a met4 pin the
# router could not reach that pin from its buffer without breaking the
# spacing to the stripe end.
proc clear_of_stripes {iterm master location} {
  lassign $location x y
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  if {[$pin_box yMin] != [$macro_box yMin] && [$pin_box yMax] != [$macro_box yMax]} {
    return $location
  }
  set met4 [[ord::get_db_tech] findLayer met4]
  set clearance [ord::microns_to_dbu 1.5]
  set low [expr {min($y, [$pin_box yMin])}]
  set high [expr {max($y + [$master getHeight], [$pin_box yMax])}]
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $met4} continue
        if {[$wire yMax] < $low - $clearance || [$wire yMin] > $high + $clearance} continue
        set west [expr {min($x, [$pin_box xMin])}]
        set east [expr {max($x + [$master getWidth], [$pin_box xMax])}]
        if {$east + $clearance < [$wire xMin] || $west - $clearance > [$wire xMax]} continue
        set x [expr {[$wire xMin] - $clearance - [$master getWidth] - ([$pin_box xMax] - [$pin_box xMin])}]
      }
    }
  }
  return [list $x $y]
}

# Mean clock arrival of each clock's registers at the slow corner, in ns,
# as the SDC's port budgets count it
proc clock_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners slow] }
    dict set means $clock [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc report_clock_means {name} {
  set means [clock_means]
  puts [format "clocks: %s mean arrival at ss pix_clk %.3f ns, cfg_clk %.3f ns, difference %.3f ns" \
    $name [dict get $means pix_clk] [dict get $means cfg_clk] [expr {[dict get $means pix_clk] - [dict get $means cfg_clk]}]]
}

# Put a cell of the given master between the configuration clock's pin and
# everything that the pin drives, and give back the cell
proc insert_root_delay {master_name index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set first [[lindex $loads 0] getInst]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] cfg_clk_root_delay_$index]
  set net [odb::dbNet_create $block cfg_clk_root_delay_${index}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $net
  $cell setLocation {*}[$first getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_root_delay {cell} {
  set block [ord::get_db_block]
  set port_net [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $net
}

proc match_configuration_latency {masters tolerance} {
  for {set index 1} {$index <= 12} {incr index} {
    estimate_parasitics -placement
    set means [clock_means]
    set difference [expr {[dict get $means pix_clk] - [dict get $means cfg_clk]}]
    if {$difference < $tolerance} break
    set best {}
    foreach master $masters {
      set cell [insert_root_delay $master $index]
      estimate_parasitics -placement
      set means [clock_means]
      set left [expr {[dict get $means pix_clk] - [dict get $means cfg_clk]}]
      remove_root_delay $cell
      if {![llength $best] || abs($left) < abs([lindex $best 1])} { set best [list $master $left] }
    }
    if {abs([lindex $best 1]) >= abs($difference)} break
    insert_root_delay [lindex $best 0] $index
    puts [format "clocks: %s at the configuration root leaves %.3f ns" {*}$best]
  }
}

# Put each SRAM port's clock gate beside the macro's clock pin, one size
# up. The pins of the write port face the gaps between macros and those
# of the read port face the channel, and a gate left by its enable logic
# drove a wire of up to 800 um to its pin, at several ns of slew.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "" || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
      utl::error FLW 70 "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    $gate setLocation {*}[beside_pin $iterm $gate_master 3.0]
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "cts: $moved_gates SRAM clock gates moved beside their pins"

# Give every other SRAM input that logic drives a buffer of its own beside
# the pin. The write data, write mask and most address pins lie on the
# macro edges that face the die edge or the gaps, up to 330 um of wire from
# the logic in the channel. Driven across that wire, the address pins
# reached 0.79 ns of slew at the slow corner, and met3 wires of up to
# 490 um into their 0.06 um2 gates broke the antenna rule 2.5 times over.
# The nets from the buffers to the pins are held as they are.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set pin_buffers 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} continue
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 72 "cannot tell the index of SRAM [$inst getName]"
    }
    set label "sram${index}_[string map {[ _ ] {}} $pin_name]"
    set buffer [odb::dbInst_create $block $buffer_master ${label}_pin_buffer]
    set pin_net [odb::dbNet_create $block ${label}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setLocation {*}[clear_of_stripes $iterm $buffer_master [beside_pin $iterm $buffer_master 2.0]]
    $buffer setPlacementStatus PLACED
    $pin_net setDoNotTouch 1
    incr pin_buffers
  }
}
puts "cts: $pin_buffers SRAM input pins buffered beside the macro"
detailed_placement

# Build both trees with no delay buffers above the clock gates and with the
# levels of the gated branches balanced, so that a branch's depth and not
# padding above its gate sets its latency. The trees get no non-default
# rule, and buffers stand at most 250 um apart along the trunks, as in the
# base.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -obstruction_aware \
  -delay_buffer_derate 0 -balance_levels \
  -repair_clock_nets -apply_ndr none

# Buffer the long wires from the clock pins to the tree roots
repair_clock_nets -max_wire_length 600
detailed_placement

# Time the propagated tree. Reading the SDC again puts each port budget
# against the mean arrival of the clock's registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_means 4_1_cts_tree
report_port_skew 4_1_cts_tree
report_stage_timing 4_1_cts_tree

# Narrow the pixel tree: take out padding above the latest branches and
# build the earliest branches deeper below their gates, to 0.6 ns on
# placement estimates, which leaves 0.2 ns of the target to routing
source flow/compact/balance.tcl
balance_pixel_tree 0.6 60
detailed_placement
estimate_parasitics -placement
report_clock_means 4_1_cts_balanced

# Bring the configuration tree's mean arrival to the pixel tree's with
# delay cells at its root, one at a time, each the one that leaves the
# smallest difference
match_configuration_latency {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2} 0.1
detailed_placement
estimate_parasitics -placement
report_clock_means 4_1_cts_matched

# Keep the registers at ports within 70% of the port-skew limit of the
# mean arrival at the slow corner, each late one on a leaf buffer of its own
# from a higher tree level rather than on the trunk itself. The gated branches' arrivals spread over
# 1.8 ns, and the scan chains begin and end on registers anywhere in them.
repair_port_skew 0.7
report_port_skew 4_1_cts_skew

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners. Slew and capacitance are
# repaired with 20% to spare, since sign-off extracts the slow corner with
# the kit's maximum wire parasitics, above the flow's estimates.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Check supplies and constraints
check_supplies
check_constrained
check_exceptions

report_port_skew 4_1_cts
report_stage_timing 4_1_cts
puts [format "timing: 4_1_cts hold WNS %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]

save_stage 4_1_cts
