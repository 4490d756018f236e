# Eldorado-BAC flow procedures

set flow_dir build/flow
set reports_dir $flow_dir/reports
file mkdir $reports_dir
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read the slow and fast corners, each with the SRAM's run-time view
proc read_libraries {} {
  global flow_dir sram_master cell_liberty
  define_corners slow fast
  read_liberty -corner slow $cell_liberty/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_liberty/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach corner {slow fast} {
    read_liberty -corner $corner $flow_dir/views/$sram_master.lib
  }
}

# Read the functional constraints with the scan controls free, or the
# constraints of another mode, and stop on any name that matches nothing
proc read_constraints {{sdc flow/eldorado_bac.sdc}} {
  if {[info commands ::sta::sta_warn_unchecked] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
      if {[string match "*not found*" $message]} {
        lappend ::constraint_misses $message
      }
      ::sta::sta_warn_unchecked $id $message
    }
  }
  set ::constraint_misses {}
  set ::flow_scan_free 1
  read_sdc $sdc
  if {[llength $::constraint_misses]} {
    utl::error FLW 1 "the SDC names objects that do not exist: [join $::constraint_misses {; }]"
  }
}

# Set the wire models of the estimates before routing
proc set_wire_models {} {
  global platform_dir
  set ::env(MIN_ROUTING_LAYER) met1
  set ::env(MAX_ROUTING_LAYER) met4
  set ::env(MIN_CLK_ROUTING_LAYER) met3
  source $platform_dir/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# Open the database of an earlier stage with its libraries and constraints
proc open_stage {name} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$name.odb
  read_constraints
  set_wire_models
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "stage: wrote $flow_dir/$name.odb"
}

# Connect supplies and stop on any supply pin left open
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 2 "[llength $open] supply pins are not connected, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# Stop on an endpoint that no constraint reaches
proc check_constrained {} {
  set found [sta::check_timing_cmd 0 0 0 1 1 0 0]
  if {[llength $found]} {
    set shown {}
    foreach group $found {
      lappend shown "[lindex $group 0] [lrange $group 1 5]"
    }
    utl::error FLW 3 "unconstrained: [join $shown {; }]"
  }
  puts "constraints: every endpoint constrained"
}

# Report slow-corner setup timing of a stage in functional mode, with the
# scan controls held low as sign-off holds them, and give the worst slack
# with them free as the flow repairs it
proc report_stage_timing {name} {
  global reports_dir
  estimate_parasitics -placement
  set controls [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $controls
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set report $reports_dir/$name.timing.rpt
  set channel [open $report w]
  puts $channel "Functional mode, scan_en and scan_mode held at 0, slow corner"
  close $channel
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $report
  unset_case_analysis $controls
  set free_wns [sta::worst_slack_cmd max]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "timing: %s WNS %.3f ns TNS %.3f ns at the slow corner, WNS %.3f ns with the scan controls free" \
    $name [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {$free_wns * 1e9}]]
}

# Keep repair away from the kit's probe and low-power cells and from
# enable flops
proc set_repair_cells {} {
  set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf*}
}

# Stop on a macro that is unplaced, off the grid, outside the core or
# overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 4 "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      utl::error FLW 6 "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        utl::error FLW 7 "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a path exception that covers no path. Each exception as the timer
# holds it is replayed as a path search with its own -from, -through and -to.
proc check_exceptions {} {
  set path $::flow_dir/exceptions.sdc
  write_sdc $path
  set text [string map [list "\\\n" " "] [read [set channel [open $path]]]]
  close $channel
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line -> command]} continue
    set options [uplevel #0 "list [string range $line [string length $command] end]"]
    set query {}
    for {set index 0} {$index < [llength $options]} {incr index} {
      if {[lindex $options $index] in {-from -to -through}} {
        lappend query [lindex $options $index] [lindex $options [incr index]]
      }
    }
    set paths [find_timing_paths {*}$query -path_delay min_max -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 8 "$command matches no path: [string range $line 0 120]"
    }
    incr count
  }
  file delete $path
  puts "constraints: each of $count path exceptions covers a path"
}
