# Eldorado-BAC timing of a database at a speed grade
#
# Reads a routed database with one SDC and one folder of parasitics, one
# SPEF for each of the slow, typical and fast corners named as sign-off
# names them, and reports what a timing ECO round starts from: setup WNS,
# TNS and endpoint counts at the slow corner, the endpoints near failing
# grouped by where their paths start and end, the clock skew on each
# failing path, hold at the fast and typical corners, and slew,
# capacitance and fanout misses at each corner. The SDC's own case
# analysis holds the scan controls at 0, as the func mode does.
#
#   GRADE_DB=final.odb GRADE_SDC=func.sdc GRADE_PARASITICS=folder \
#   GRADE_REPORT=file openroad -exit eco/grade_timing.tcl
#
# GRADE_NEAR (ns, default 0.3) is the slack below which endpoints are
# grouped. The script stops with exit code 1 on a missing input, and the
# report is complete only when its last line reads "grade: end".

foreach name {GRADE_DB GRADE_SDC GRADE_PARASITICS GRADE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "usage: GRADE_DB=final.odb GRADE_SDC=func.sdc GRADE_PARASITICS=folder GRADE_REPORT=file openroad -exit eco/grade_timing.tcl"
    exit 2
  }
}
source flow/common.tcl
fconfigure stdout -buffering line
set near [expr {[info exists ::env(GRADE_NEAR)] ? $::env(GRADE_NEAR) : 0.3}]

# Corners as sign-off names them, each with its SPEF: all three, or those
# that GRADE_CORNERS names, such as the slow and fast ones that an ECO
# round extracts. The slow corner is always read.
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {[info exists ::env(GRADE_CORNERS)]} { set corners $::env(GRADE_CORNERS) }
if {![dict exists $corners slow]} {
  puts "grade: GRADE_CORNERS has no slow corner"
  exit 1
}
foreach path [list $::env(GRADE_DB) $::env(GRADE_SDC)] {
  if {![file exists $path]} {
    puts "grade: $path is missing"
    exit 1
  }
}
foreach {corner name} $corners {
  if {![file exists $::env(GRADE_PARASITICS)/$name.spef]} {
    puts "grade: $::env(GRADE_PARASITICS)/$name.spef is missing"
    exit 1
  }
}
define_corners {*}[dict keys $corners]
foreach {corner name} $corners {
  read_liberty -corner $corner $cell_liberty/sky130_fd_sc_hd__$name.lib
  read_liberty -corner $corner $flow_dir/views/$sram_master.lib
}
read_db $::env(GRADE_DB)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_wire_models
foreach {corner name} $corners {
  read_spef -corner $corner $::env(GRADE_PARASITICS)/$name.spef
}
puts "grade: read $::env(GRADE_DB) with $::env(GRADE_SDC) and the parasitics of $::env(GRADE_PARASITICS)"
set report [open $::env(GRADE_REPORT) w]
proc say {line} {
  puts $::report $line
  puts "grade: $line"
}
say "database $::env(GRADE_DB)"
say "constraints $::env(GRADE_SDC), pixel period [get_property [get_clocks pix_clk] period] ns"
say "parasitics $::env(GRADE_PARASITICS), corners [join [dict values $corners] {, }]"

# Clock latency of each register at the slow corner, by instance: the mean
# of the early and late arrival of its active edge, as the SDC's port
# budgets count it
set latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin values} $pins {
    dict set latency [get_full_name [$pin instance]] \
      [list $clock [expr {[dict get $values slow] * 1e9}] [sta::sta_to_db_inst [$pin instance]]]
  }
}
foreach clock {pix_clk cfg_clk} {
  set times {}
  set first {}
  set last {}
  dict for {inst value} $latency {
    lassign $value owner time
    if {$owner ne $clock} continue
    lappend times $time
    if {$first eq "" || $time < [lindex $first 1]} { set first [list $inst $time] }
    if {$last eq "" || $time > [lindex $last 1]} { set last [list $inst $time] }
  }
  if {![llength $times]} {
    say "FAIL no register of $clock was found"
    close $report
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "latency %s slow registers %d min %.3f (%s) mean %.3f max %.3f (%s) ns" \
    $clock [llength $times] [lindex $first 1] [lindex $first 0] $mean [lindex $last 1] [lindex $last 0]]
}

# Latency by branch of each tree: a register's branch is the nearest clock
# gate above it, or the clock's root where no gate lies between; for each
# branch, the registers, their latency at the slow corner (least, mean,
# most), the deepest count of buffers between the branch and a register,
# and the box in which the registers lie
proc clock_branch {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk0] }
  if {$iterm eq "NULL"} { return [list unknown 0] }
  set depth 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list unknown $depth] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return [list "[[lindex [$net getBTerms] 0] getName] root" $depth] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *dlclkp* $master]} { return [list [$cell getName] $depth] }
    incr depth
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { return [list "[$cell getName] ($master)" $depth] }
  }
}

# Buffers between a clock gate and the root, and how many of them the tree
# builder inserted to delay the branch (named delaybuf_*)
proc buffers_above {name} {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} { return {- -} }
  set iterm [$gate findITerm CLK]
  set count 0
  set delays 0
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    incr count
    if {[string match delaybuf_* [$cell getName]]} { incr delays }
    set iterm [$cell findITerm A]
  }
  return [list $count $delays]
}

set branches {}
dict for {inst value} $latency {
  lassign $value clock time db_inst
  lassign [clock_branch $db_inst] branch depth
  lassign [$db_inst getLocation] x y
  dict lappend branches [list $clock $branch] [list $time $depth [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set rows {}
dict for {key list} $branches {
  set times [lmap item $list { lindex $item 0 }]
  set depths [lmap item $list { lindex $item 1 }]
  set xs [lmap item $list { lindex $item 2 }]
  set ys [lmap item $list { lindex $item 3 }]
  lappend rows [list {*}$key [llength $list] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# The clock's latency at a gate's clock input, at the slow corner, midway
# between early and late as for a register
proc gate_latency {name} {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} { return "-" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} { return "-" }
  return [format %.3f [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]]
}
foreach row [lsort -real -index 4 $rows] {
  say [format "branch %s %s (gate input at %s ns, %s buffers above it, %s of them delay buffers) registers %d latency min %.3f mean %.3f max %.3f ns, buffers below it %d, box %.0f,%.0f %.0f,%.0f" \
    [lindex $row 0] [lindex $row 1] [gate_latency [lindex $row 1]] {*}[buffers_above [lindex $row 1]] {*}[lrange $row 2 end]]
}

# A pin's place in the layout, in um
proc pin_place {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL" && $db_pin ne ""} {
    lassign [[$db_pin getInst] getLocation] x y
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] - x y
  }
  return [format "%.0f,%.0f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Group of a path's start or end: a port's name, or the register's
# instance name with its indices replaced by '*'; and the first level of
# the hierarchy for the start
proc start_group {pin} {
  if {[get_property $pin is_port]} {
    return [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]}]
  }
  return [lindex [split [get_full_name [$pin instance]] /] 0]
}
proc end_group {pin} {
  if {[get_property $pin is_port]} {
    return [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]}]
  }
  set name [regsub -all {\[[0-9]+\]} [get_full_name [$pin instance]] {[*]}]
  return "$name [get_property $pin lib_pin_name]"
}

# Skew of a path at the slow corner: capture latency less launch latency,
# so that a negative figure works against setup. A port's latency is the
# mean of its clock, which its budget counts from, and is given as such.
proc path_latency {pin} {
  global latency
  if {[get_property $pin is_port]} { return "port" }
  set inst [get_full_name [$pin instance]]
  if {![dict exists $latency $inst]} { return "none" }
  return [format %.3f [lindex [dict get $latency $inst] 1]]
}

# Setup at the slow corner
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set paths [find_timing_paths -path_delay max -corner slow -slack_max [expr {max(0.5, $near)}] -group_path_count 100000 -endpoint_path_count 1]
set below {0 0 0.2 0 0.5 0}
foreach path $paths {
  set slack [get_property $path slack]
  foreach limit {0 0.2 0.5} {
    if {$slack < $limit} { dict incr below $limit }
  }
}
say [format "setup slow WNS %.3f ns TNS %.3f ns, endpoints below 0: %d, below 0.2: %d, below 0.5: %d" \
  $wns $tns [dict get $below 0] [dict get $below 0.2] [dict get $below 0.5]]

# Endpoints within the near margin, by group
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= $near} continue
  set key [list [start_group [get_property $path startpoint]] [end_group [get_property $path endpoint]]]
  set ends [list [get_property $path startpoint] [get_property $path endpoint]]
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack $ends] }
  lassign [dict get $groups $key] count worst first
  incr count
  if {$slack < $worst} { set worst $slack; set first $ends }
  dict set groups $key [list $count $worst $first]
}
say [format "groups of endpoints below %.3f ns: %d" $near [dict size $groups]]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::groups $a] 1] < [lindex [dict get $::groups $b] 1] ? -1 : 1}
  }}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  say [format "group from %s to %s: %d endpoints, worst %.3f ns" {*}$key $count $worst]
}

# Each failing path: slack, the latencies at launch and capture, the skew,
# and where its ends lie
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  incr failing
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [path_latency $start]
  set capture [path_latency $end]
  if {[string is double -strict $launch] && [string is double -strict $capture]} {
    set skew [format %+.3f [expr {$capture - $launch}]]
  } else {
    set skew "n/a"
  }
  say [format "failing %.3f ns from %s (%s, latency %s) to %s (%s, latency %s) skew %s" \
    $slack [get_full_name $start] [pin_place $start] $launch [get_full_name $end] [pin_place $end] $capture $skew]
}
say "failing paths: $failing"

# The worst path of each group, in full. The paths found above are not
# used again from here: a report frees them.
set detail [file rootname $::env(GRADE_REPORT)].paths.rpt
set channel [open $detail w]
close $channel
foreach key [dict keys $groups] {
  lassign [lindex [dict get $groups $key] 2] start end
  if {![get_property $start is_port]} { set start [$start instance] }
  report_checks -path_delay max -corner slow -from $start -to $end \
    -fields {slew cap fanout input_pins} -digits 3 -format full_clock_expanded >> $detail
}
say "worst path of each group in $detail"

# Hold at each corner, and setup at the typical and fast ones
foreach corner {fast typical slow} {
  if {![dict exists $corners $corner]} continue
  say [format "hold %s WNS %.3f ns TNS %.3f ns" $corner [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}
foreach corner {typical fast} {
  if {![dict exists $corners $corner]} continue
  say [format "setup %s WNS %.3f ns" $corner [sta::worst_slack -corner $corner -max]]
}

# Slew, capacitance and fanout misses, at each corner, counted from the
# report's VIOLATED lines
foreach {corner -} $corners {
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    utl::teeStringBegin
    report_check_types -$check -corner $corner -violators -digits 3
    set text [utl::teeStringEnd]
    lappend counts [regexp -all -line {\(VIOLATED\)\s*$} $text]
  }
  say [format "electrical %s: %d slew, %d capacitance, %d fanout misses" $corner {*}$counts]
}
say "end"
close $report
