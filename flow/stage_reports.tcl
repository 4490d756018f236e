# Eldorado-BAC back-end reports

# Find the clock pins of the registers at ports, with their offset from
# the mean arrival of their clock's registers at each corner in ns
proc port_register_offsets {} {
  set port_insts {}
  set inputs [get_ports {in_* reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
  set outputs [get_ports {out_* reg_ack reg_rdata[*] scan_out[*]}]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_insts [file dirname [get_full_name [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    dict set port_insts [file dirname [get_full_name [get_property $path startpoint]]] 1
  }

  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    dict for {pin corners} $pins {
      if {![dict exists $port_insts [file dirname [sta::get_full_name $pin]]]} continue
      set offsets [dict map {corner time} $corners { expr {($time - [dict get $means $corner]) * 1e9} }]
      lappend found [list $pin $clock $offsets]
    }
  }
  return $found
}

# Report the port registers' offsets. The limit is 3% of the period or
# 500 ps, whichever is larger, since the block holds macros.
proc report_port_skew {name} {
  global reports_dir
  set report [open $reports_dir/$name.port_skew.rpt w]
  set farthest {}
  foreach entry [port_register_offsets] {
    lassign $entry pin clock offsets
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    dict for {corner off} $offsets {
      set key "$clock $corner"
      if {![dict exists $farthest $key]} { dict set farthest $key {0.0 0 0} }
      lassign [dict get $farthest $key] worst count over
      incr count
      if {abs($off) > $limit} {
        incr over
        puts $report [format "%s %s %s %+.3f ns" $clock $corner [sta::get_full_name $pin] $off]
      }
      dict set farthest $key [list [expr {max($worst, abs($off))}] $count $over]
    }
  }
  dict for {key values} $farthest {
    lassign $values worst count over
    set line [format "port skew: %s %s, %d port registers, farthest %.3f ns from the mean, %d over the limit" \
      {*}$key $count $worst $over]
    puts $report $line
    puts $line
  }
  close $report
}

# Bring port registers nearer the mean. A late register, or the clock gate
# in front of it, gets a leaf buffer of its own, driven from the tree level
# whose arrival plus one buffer comes nearest the mean, and placed by the
# registers it drives. An early one gets a small buffer on its clock pin.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc slow_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set port_skew_buffers 0
proc repair_port_skew {share} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set leaf_delay 0.35
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set groups {}
    set delayed 0
    foreach entry [port_register_offsets] {
      lassign $entry pin clock offsets
      set off [dict get $offsets slow]
      set target [expr {$share * max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
      if {abs($off) <= $target} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {$off < 0} {
        lassign [$inst getLocation] x y
        set index [incr ::port_skew_buffers]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_skew_delay_$index -net_name port_skew_clock_$index
        incr delayed
        continue
      }

      # List the tree above the register, and move the register's clock pin,
      # or that of the nearest clock gate above it, so that it keeps its gate
      set arrival_now [slow_arrival [sta::get_full_name $pin]]
      set mean [expr {$arrival_now - $off}]
      set tree {}
      set sink_index -1
      set node_pin $iterm
      while 1 {
        set driver [clock_driver $node_pin]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *sdlclkp* $master]} {
          set input CLK
          if {$sink_index < 0} { set sink_index [llength $tree] }
        } elseif {[string match *clkbuf* $master]} {
          set input A
        } else {
          break
        }
        lappend tree [list $driver $input]
        set node_pin [$driver findITerm $input]
      }
      set below 0.0
      if {$sink_index >= 0} {
        lassign [lindex $tree $sink_index] gate input
        set iterm [$gate findITerm CLK]
        set below [expr {$arrival_now - [slow_arrival "[$gate getName]/CLK"]}]
      }

      # Tap the level whose arrival plus a leaf buffer comes nearest the mean
      set best_net ""
      set best_error [expr {abs($off)}]
      for {set level [expr {$sink_index + 2}]} {$level < [llength $tree]} {incr level} {
        lassign [lindex $tree $level] source input
        if {![string match *clkbuf* [[$source getMaster] getName]]} continue
        set arrival [expr {[slow_arrival "[$source getName]/X"] + $leaf_delay + $below}]
        if {abs($arrival - $mean) < $best_error} {
          set best_error [expr {abs($arrival - $mean)}]
          set best_net [[$source findITerm X] getNet]
        }
        if {$arrival < $mean} break
      }
      if {$best_net eq ""} continue
      dict lappend groups [$best_net getName] $iterm
    }

    # Give each group of sinks within 200 um of each other one leaf buffer
    set added 0
    dict for {net_name sinks} $groups {
      set sinks [lsort -unique $sinks]
      while {[llength $sinks]} {
        set first [lindex $sinks 0]
        lassign [[$first getInst] getLocation] x0 y0
        set near {}
        set rest {}
        foreach sink $sinks {
          lassign [[$sink getInst] getLocation] x y
          if {abs($x - $x0) + abs($y - $y0) < [ord::microns_to_dbu 200.0]} {
            lappend near $sink
          } else {
            lappend rest $sink
          }
        }
        set sinks $rest
        set index [incr ::port_skew_buffers]
        set buffer [odb::dbInst_create $block $leaf_master port_skew_leaf_$index]
        set leaf_net [odb::dbNet_create $block port_skew_leaf_clock_$index]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm X] connect $leaf_net
        set x_sum 0
        set y_sum 0
        foreach sink $near {
          lassign [[$sink getInst] getLocation] x y
          incr x_sum $x
          incr y_sum $y
          $sink disconnect
          $sink connect $leaf_net
        }
        $buffer setLocation [expr {$x_sum / [llength $near]}] [expr {$y_sum / [llength $near]}]
        $buffer setPlacementStatus PLACED
        incr added
      }
    }
    puts "port skew: round $round gave late registers $added leaf buffers and delayed $delayed early ones"
    if {$added + $delayed == 0} break
  }
}

# Report setup and hold at both corners with the parasitics already
# estimated or extracted, first with the scan controls held low as the
# functional mode holds them, then free as the flow repairs them
proc report_corner_timing {name} {
  global reports_dir
  set report $reports_dir/$name.timing.rpt
  set controls [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $controls
  report_tns -digits 3 > $report
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach mode {functional free} {
    foreach corner {slow fast} {
      set setup [sta::worst_slack -corner $corner -max]
      set hold [sta::worst_slack -corner $corner -min]
      set tns [sta::total_negative_slack -corner $corner -max]
      puts [format "timing: %s %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $name $mode $corner $setup $tns $hold]
    }
    if {$mode eq "functional"} { unset_case_analysis $controls }
  }
  puts "timing: $name [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
}
