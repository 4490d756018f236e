# Eldorado-BAC clock tree spread

foreach name {SPREAD_DB SPREAD_PARASITICS SPREAD_REPORT} {
  if {![info exists ::env($name)]} {
    puts "usage: SPREAD_DB=final.odb SPREAD_PARASITICS=folder SPREAD_REPORT=file openroad -exit scripts/clock_spread.tcl"
    exit 2
  }
}
source flow/common.tcl
fconfigure stdout -buffering line
set spread_limit 0.8
set mean_limit 0.2

# Read the database at the slow corner alone, with sign-off's parasitics,
# or with placement estimates where SPREAD_PARASITICS is "placement"
set estimated [expr {$::env(SPREAD_PARASITICS) eq "placement"}]
set spef $::env(SPREAD_PARASITICS)/ss_100C_1v60.spef
foreach path [expr {$estimated ? [list $::env(SPREAD_DB)] : [list $::env(SPREAD_DB) $spef]}] {
  if {![file exists $path]} {
    puts "spread: $path is missing"
    exit 1
  }
}
define_corners slow
read_liberty -corner slow $cell_liberty/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $flow_dir/views/$sram_master.lib
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc flow/eldorado_bac.sdc
set_wire_models
if {$estimated} {
  estimate_parasitics -placement
  set spef "placement estimates"
} else {
  read_spef -corner slow $spef
}
set report [open $::env(SPREAD_REPORT) w]
set failures 0
proc say {line} {
  puts $::report $line
  puts "spread: $line"
}
proc result {item passed detail} {
  if {!$passed} { incr ::failures }
  say "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
}
say "database $::env(SPREAD_DB), parasitics $spef, slow corner"

# Collect the register sinks of each clock, midway between the early and
# late arrival of the active edge, as the SDC's port budgets count them
set sinks [dict create pix_clk {} cfg_clk {}]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict lappend sinks $clock [list [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}] $pin]
  }
}
set means {}
foreach clock {pix_clk cfg_clk} {
  set times [lmap sink [dict get $sinks $clock] { lindex $sink 1 }]
  if {![llength $times]} {
    say "FAIL no register of $clock was found"
    close $report
    exit 1
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "registers %s %d, min %.3f mean %.3f max %.3f ns" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [dict get $means $clock] [tcl::mathfunc::max {*}$times]]
}

# Add the SRAM clock pins to the pixel clock's sinks
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $sram_master} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times pix_clk]} {
      say "FAIL [get_full_name $pin] has no pixel clock arrival"
      incr failures
      continue
    }
    set time [expr {[dict get $times pix_clk slow] * 1e9}]
    lappend macro_pins [list [get_full_name $pin] $time]
    dict lappend sinks pix_clk [list [get_full_name $pin] $time $pin]
  }
}
if {[llength $macro_pins] != 16} {
  result sram_pins 0 "[llength $macro_pins] of 16 SRAM clock pins timed"
}

# Spread of the pixel tree over registers and SRAM clock pins
set ordered [lsort -real -index 1 [dict get $sinks pix_clk]]
set first [lindex $ordered 0]
set last [lindex $ordered end]
set spread [expr {[lindex $last 1] - [lindex $first 1]}]
result pixel_spread [expr {$spread <= $spread_limit}] [format "%.3f ns from %s (%.3f) to %s (%.3f) over %d sinks, limit %.1f ns" \
  $spread {*}[lrange $first 0 1] {*}[lrange $last 0 1] [llength $ordered] $spread_limit]

# Configuration tree against the pixel tree's mean
set difference [expr {[dict get $means cfg_clk] - [dict get $means pix_clk]}]
result mean_match [expr {abs($difference) <= $mean_limit}] [format "cfg_clk mean %.3f ns, pix_clk mean %.3f ns, difference %+.3f ns, limit %.1f ns" \
  [dict get $means cfg_clk] [dict get $means pix_clk] $difference $mean_limit]

# Each macro's read clock against its read-capture registers
foreach entry $macro_pins {
  lassign $entry pin time
  if {![regexp {g_macro\\?\[(\d+)\\?\]\.line_sram/macro/clk1$} $pin -> index]} continue
  set captures [lmap sink [dict get $sinks pix_clk] {
    if {[regexp "^linebuf/g_macro\\\\?\\\[$index\\\\?\\\]\\.captured" [lindex $sink 0]]} { lindex $sink 1 } else continue
  }]
  if {![llength $captures]} {
    say "macro $index clk1 $time ns, no read-capture register found"
    continue
  }
  say [format "macro %d clk1 %.3f ns, read-capture registers %d from %.3f to %.3f ns, earliest %+.3f ns after clk1" $index $time \
    [llength $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
    [expr {[tcl::mathfunc::min {*}$captures] - $time}]]
}

# List the pixel branches by their nearest clock gate
proc clock_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match *dlclkp* [[$cell getMaster] getName]]} { return [$cell getName] }
    set iterm [$cell findITerm A]
  }
  return root
}
set branches {}
foreach sink [dict get $sinks pix_clk] {
  dict lappend branches [clock_gate [lindex $sink 2]] [lindex $sink 1]
}
dict for {gate times} $branches {
  lappend rows [list $gate [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach row [lsort -real -index 2 $rows] {
  say [format "branch %s sinks %d from %.3f to %.3f ns" {*}$row]
}

say "spread: $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
