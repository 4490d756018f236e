# Eldorado-BAC scan capture timing

foreach name {CAPTURE_DB CAPTURE_PARASITICS CAPTURE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "usage: CAPTURE_DB=final.odb CAPTURE_PARASITICS=folder CAPTURE_REPORT=file openroad -exit scripts/capture_timing.tcl"
    exit 2
  }
}
source flow/common.tcl
fconfigure stdout -buffering line

# Read the database with sign-off's parasitics at both corners
read_libraries
read_db $::env(CAPTURE_DB)
set ::clock_tree_built 1
read_sdc flow/eldorado_bac_capture.sdc
set_wire_models
set spef_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
foreach {corner name} $spef_corners {
  set spef $::env(CAPTURE_PARASITICS)/$name.spef
  if {![file exists $spef]} {
    puts "capture: $spef is missing"
    exit 1
  }
  read_spef -corner $corner $spef
}
puts "capture: read $::env(CAPTURE_DB) with the parasitics of $::env(CAPTURE_PARASITICS)"
set report [open $::env(CAPTURE_REPORT) w]

# Give the insertion delay of each clock tree at its registers
set latencies [::clock_arrival::latencies]
foreach clock {pix_clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    puts "capture: no register of $clock was found"
    exit 1
  }
  foreach {corner -} $spef_corners {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "latency %s %s registers %d min %.3f mean %.3f max %.3f ns" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts $report $line
    puts "capture: $line"
  }
}

# Give the worst setup and hold slack of the capture paths between each
# pair of clocks, with the count of hold endpoints below zero
foreach {from to} {pix_clk pix_clk cfg_clk cfg_clk pix_clk cfg_clk cfg_clk pix_clk} {
  foreach {corner -} $spef_corners {
    set line "paths $from to $to $corner"
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -corner $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        append line " $check none"
        continue
      }
      set path [lindex $paths 0]
      append line [format " %s %.3f ns at %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set misses [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    append line " hold_misses [llength $misses]"
    puts $report $line
    puts "capture: $line"
    foreach path $misses {
      puts $report [format "  hold_miss %s %s %.3f ns" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $report
puts "capture: wrote $::env(CAPTURE_REPORT)"
