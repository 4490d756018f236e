# Eldorado-BAC scan chains

source flow/common.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# Follow a net back through clock gates and buffers to its clock port
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]
}

# Sort the scan flops by clock domain
set domains [dict create cfg_clk {} pix_clk {}]
set flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 60 "[$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  incr flops
}

# Keep each synchronizer's first stage right ahead of its second stage, so
# that the first stage feeds nothing but the second stage and never ends a
# chain.
set follower [dict create]
foreach inst [concat {*}[dict values $domains]] {
  if {![string match "*first_stage*" [$inst getName]]} continue
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} { set second $load }
  }
  if {$second eq ""} {
    utl::error FLW 61 "synchronizer stage [$inst getName] feeds no second stage"
  }
  dict set follower $inst $second
}
set followers [dict values $follower]

# Order each domain by location in columns 200 um wide, up one column and
# down the next, so that each chain is stitched through neighbours
set column_width [ord::microns_to_dbu 200.0]
set order {}
foreach clock {cfg_clk pix_clk} {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    if {$inst in $followers} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
  }
}
if {[llength $order] != $flops} {
  utl::error FLW 62 "ordered [llength $order] of $flops scan flops"
}

# Cut the order into balanced chains, moving a cut past a synchronizer pair
set cuts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set cut [expr {($flops * $chain + $chains / 2) / $chains}]
  if {[lindex $order [expr {$cut - 1}]] in [dict keys $follower]} { incr cut }
  lappend cuts $cut
}
lappend cuts $flops

# Find the net that a scan input port drives through its buffer, and give
# the port a buffer where it has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${label}_buffer]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block ${label}_buffered]
  [$buffer findITerm X] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 5.0]}]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Join a scan output port to a flop's output, through the port's buffer
proc join_output {name net} {
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      return $old
    }
  }
  utl::error FLW 63 "scan output $name has no port buffer"
}

set lockups 0
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  lappend sizes [llength $members]
  set previous ""
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    if {$previous eq ""} {
      $scan_input connect [port_net scan_in\[$chain\]]
    } elseif {[clock_source [[$previous findITerm CLK] getNet]] eq [clock_source [[$inst findITerm CLK] getNet]]} {
      $scan_input connect [[$previous findITerm Q] getNet]
    } else {
      # Hold the bit for half a cycle where the chain changes clock, with
      # a latch open while the earlier flop's clock is low. The latch sits
      # beside the earlier flop, whose clock it shares: placed at the later
      # flop, it hung 2.2 mm from its clock buffer, with 0.92 ns of slew at
      # its gate pin.
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect [[$previous findITerm Q] getNet]
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $scan_input connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set previous $inst
  }
  set tie [join_output scan_out\[$chain\] [[$previous findITerm Q] getNet]]
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
puts "scan: $flops flops in $chains chains of [join $sizes {, }] with $lockups lockup latches"

check_supplies
check_constrained
report_stage_timing 3_2_scan_chains

save_stage 3_2_scan_chains
