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

# Bring port registers nearer the mean. A late register moves up to the
# input of its leaf buffer, or its gate does where nothing lies between,
# and an early one gets a small buffer of its own on its clock pin.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# Tell whether two instances lie within 300 um of each other, so that a
# clock pin moved up its tree never hangs on a long trunk
proc near {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) < [ord::microns_to_dbu 300.0]}]
}

set port_skew_buffers 0
proc repair_port_skew {share} {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set gates_moved {}
    set moved 0
    set delayed 0
    foreach entry [port_register_offsets] {
      lassign $entry pin clock offsets
      set off [dict get $offsets slow]
      set target [expr {$share * max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
      if {abs($off) <= $target} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {$off > 0} {
        set driver [clock_driver $iterm]
        if {$driver ne "" && [string match *sdlclkp* [[$driver getMaster] getName]]} {
          # A register right behind its gate moves up with the whole branch
          if {[dict exists $gates_moved [$driver getName]]} continue
          dict set gates_moved [$driver getName] 1
          set iterm [$driver findITerm CLK]
          set pin [get_pins "[$driver getName]/CLK"]
          set driver [clock_driver $iterm]
        }
        if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
        set upstream [[$driver findITerm A] getNet]
        set source [clock_driver [$driver findITerm A]]
        if {$source eq "" || ![near $source [$iterm getInst]]} continue
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin [$upstream getName] $pin
        incr moved
      } else {
        lassign [$inst getLocation] x y
        set index [incr ::port_skew_buffers]
        estimate_parasitics -placement
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_skew_delay_$index -net_name port_skew_clock_$index
        incr delayed
      }
    }
    puts "port skew: round $round moved $moved registers up their tree and delayed $delayed"
    if {$moved + $delayed == 0} break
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
