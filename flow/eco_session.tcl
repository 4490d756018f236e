# Eldorado-BAC routed repair sessions

source flow/common.tcl
source flow/stage_reports.tcl
source flow/route_edits.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
fconfigure stdout -buffering line
file mkdir $eco_reports
set reports_dir $eco_reports

# Read the slow and fast corners with the SRAM's run-time view from the
# round's own views folder. A copy of read_libraries, which takes the views
# from build/flow, where the round's database may not be.
proc eco_read_libraries {} {
  global eco_views sram_master cell_liberty
  define_corners slow fast
  read_liberty -corner slow $cell_liberty/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_liberty/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach corner {slow fast} {
    read_liberty -corner $corner $eco_views/$sram_master.lib
  }
}

# Read a database with one mode's SDC and each corner's SPEF
proc eco_read {odb sdc} {
  global eco_parasitics eco_spef_corners
  eco_read_libraries
  read_db $odb
  read_constraints $sdc
  set_wire_models
  foreach {corner name} $eco_spef_corners {
    read_spef -corner $corner $eco_parasitics/$name.spef
  }
}

# Open a database of the round for editing, without its fill and with the
# input's parasitics from sign-off. Edited nets get the placement estimate
# (Steiner trees on the layers of set_wire_models), and so does each net
# whose wires an earlier session of the round dropped, since its SPEF entry
# no longer fits it. Taking a pin off such a net and back marks it for the
# estimate.
proc eco_open {odb sdc} {
  eco_read $odb $sdc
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
  global_route -start_incremental
  puts "eco: opened $odb with $sdc, $unrouted nets without wires estimated from placement"
}

# Count the violations of slew, capacitance and fanout. The counts crash
# in a session that has not reported these checks yet, so the report is
# written first.
proc eco_electrical {} {
  global eco_reports eco_name
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/$eco_name.electrical.rpt
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Append a line of figures for one mode. The functional mode holds the
# scan controls low, as sign-off does.
proc eco_figures {label mode} {
  global eco_reports eco_name
  if {$mode eq "functional"} {
    set controls [get_ports {scan_en scan_mode}]
    set_case_analysis 0 $controls
  }
  set line [list $label $mode]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      lappend line $corner.${check}_wns [format %.3f [sta::worst_slack -corner $corner -$side]]
      lappend line $corner.${check}_tns [format %.3f [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  lassign [eco_electrical] slew cap fanout
  lappend line slew $slew capacitance $cap fanout $fanout
  if {$mode eq "functional"} { unset_case_analysis $controls }
  set channel [open $eco_reports/$eco_name.figures a]
  puts $channel $line
  close $channel
  puts "eco figures: $line"
}

# Record each cell's master, place and orientation
proc eco_write_cells {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel
}

proc eco_read_cells {path} {
  set cells {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $cells
}

# Mend hold endpoints that repair_timing left (RSZ-0064) with a delay cell
# in front of each, named after the step of the round, where the endpoint
# has setup slack to spare for it
proc eco_mend_hold {tag margin} {
  global eco_hold_cell eco_name
  set mended 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      dict set endpoints [get_full_name $pin] $pin
    }
    set count 0
    dict for {name pin} $endpoints {
      set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      if {$setup ne "" && [get_property $setup slack] < 1.0} {
        puts "eco: $name keeps its hold miss, with [format %.3f [get_property $setup slack]] ns of setup slack"
        continue
      }
      set index [incr ::eco_hold_index]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_${tag}_hold_$index -net_name eco_${tag}_hold_net_$index
      incr count
    }
    if {!$count} break
    puts "eco: hold pass $pass put a delay cell in front of $count endpoints"
    incr mended $count
  }
  return $mended
}
set eco_hold_index 0

# Check placement, and give back the cells that break a tie cell's
# padding. Antenna repair in detailed routing places its diodes without
# padding, so the input can hold a few already; only a new one stops the
# round.
proc eco_padding_misses {} {
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  set output [utl::teeStringEnd]
  if {!$failed} { return {} }
  set misses {}
  set padding 0
  foreach line [split $output "\n"] {
    if {[string match {*check failed*} $line]} {
      if {![string match {*Padding check failed*} $line]} { error $message }
      set padding 1
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$padding} { lappend misses $name }
    } else {
      set padding 0
    }
  }
  if {![llength $misses]} { error $message }
  return $misses
}

# Legalize with every cell that kept its master held, so that only new and
# resized cells move, then drop the wires of each net whose pins changed
# and route those nets globally again. Padding misses of the unedited
# database are known and allowed.
proc eco_legalize {before masters known} {
  set held [hold_cells $masters]
  detailed_placement
  release_cells $held
  set new {}
  foreach name [eco_padding_misses] {
    if {$name ni $known} { lappend new $name }
  }
  if {[llength $new]} {
    utl::error FLW 81 "legalization put [llength $new] cells inside a tie cell's padding: [join $new {, }]"
  }
  puts "eco: placement legal, [llength $known] tie cells of the input inside padding as before"
  puts "eco: wires of [drop_changed_wires $before] nets dropped"
  global_route -end_incremental
  eco_route_unguided
}

# Signal and clock nets with two pins or more that have neither wires nor
# global-route guides, which the detailed router would leave open
proc eco_unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { lappend nets $net }
  }
  return $nets
}

# The incremental global route can leave a net that the repairs edited
# without guides: in one trial a scan-enable net that repair_design had
# buffered was left so and stayed open after detailed routing. Such a net
# is rebuilt as a new net of the same name and pins, which the incremental
# route then sees, and the session stops if any is still left.
proc eco_route_unguided {} {
  set nets [eco_unguided_nets]
  if {![llength $nets]} return
  set block [ord::get_db_block]
  set names [lmap net $nets { $net getName }]
  puts "eco: the incremental global route left [llength $nets] nets without guides: [join $names {, }]"
  global_route -start_incremental
  foreach name $names {
    set old [$block findNet $name]
    set new [odb::dbNet_create $block ${name}_eco_rebuilt]
    $new setSigType [$old getSigType]
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    foreach bterm [$old getBTerms] {
      $bterm disconnect
      $bterm connect $new
    }
    odb::dbNet_destroy $old
    $new rename $name
  }
  global_route -end_incremental
  set left [lmap net [eco_unguided_nets] { $net getName }]
  if {[llength $left]} {
    utl::error FLW 82 "[llength $left] nets still have no guides: [join $left {, }]"
  }
  puts "eco: [llength $names] nets rebuilt and routed globally"
}
