# Scan chain trace

foreach name {SCAN_DB SCAN_OUT SCAN_RTL} {
  if {![info exists ::env($name)]} {
    puts "usage: SCAN_DB=design.odb SCAN_OUT=folder SCAN_RTL='files' \[SCAN_EDIT=edit.tcl\] openroad -exit tests/scan_chains.tcl"
    exit 2
  }
}
set out $::env(SCAN_OUT)
set chains 8
set clocks {cfg_clk pix_clk}
set failures 0

proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__(s|se|e)?df} [master_name $inst]]
}

proc is_latch {inst} {
  return [regexp {^sky130_fd_sc_hd__dl(x|r)[tb][pn]_} [master_name $inst]]
}

# Buffers and inverters that a chain link or a clock may pass through,
# with 1 for an inverting cell
proc repeater {inst} {
  set name [master_name $inst]
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} { return 1 }
  if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $name]} { return 0 }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Find the scan loads that a net reaches through repeaters: scan inputs of
# flops, data inputs of latches and scan output ports. Each is returned as
# {kind object inversion}.
proc scan_loads {net inversion} {
  set found {}
  set queue [list [list $net $inversion]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversion
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_flop $inst]} {
        lappend found [list flop $inst $inversion]
      } elseif {$pin eq "D" && [is_latch $inst]} {
        lappend found [list latch $inst $inversion]
      } elseif {$pin eq "A" && [repeater $inst] ne ""} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversion ^ [repeater $inst]}]]
        }
      }
    }
  }
  return $found
}

proc inverted {clock} {
  return [expr {[string index $clock 0] eq "!" ? [string range $clock 1 end] : "!$clock"}]
}

# Follow a clock net back through repeaters and clock gates to its port,
# marking an inverted clock with a leading !
set clock_memo [dict create]
proc clock_of {net} {
  global clock_memo
  if {$net eq "NULL"} { return "none" }
  set key [$net getId]
  if {[dict exists $clock_memo $key]} { return [dict get $clock_memo $key] }
  set source "unknown"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__s?dlclkp_} [master_name $inst]]} {
        set source [clock_of [[$inst findITerm CLK] getNet]]
      } elseif {[repeater $inst] ne ""} {
        set source [clock_of [[$inst findITerm A] getNet]]
        if {[repeater $inst]} { set source [inverted $source] }
      } else {
        set source "unknown ([master_name $inst])"
      }
    }
  }
  dict set clock_memo $key $source
  return $source
}

proc flop_clock {inst} {
  return [clock_of [[$inst findITerm CLK] getNet]]
}

# Walk one chain from its scan input port. Each element is
# {kind instance inversion}; the walk ends on a port, a fork, a dead end or
# a loop, given as {end reason}.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set elements {}
  set visited [dict create]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    return [list [list end "missing scan_in\[$chain\] port"]]
  }
  set nets [list [list [$port getNet] 0]]
  set inversion 0
  while 1 {
    set loads {}
    foreach entry $nets {
      lassign $entry net parity
      if {$net ne "NULL"} { lappend loads {*}[scan_loads $net $parity] }
    }
    if {[llength $loads] == 0} {
      lappend elements [list end "dead end"]
      break
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
      }
      lappend elements [list end "fork to [join $names {, }]"]
      break
    }
    lassign [lindex $loads 0] kind object parity
    set inversion [expr {$inversion ^ $parity}]
    if {$kind eq "port"} {
      lappend elements [list end $object $inversion]
      break
    }
    if {[dict exists $visited [$object getId]]} {
      lappend elements [list end "loop back to [$object getName]"]
      break
    }
    dict set visited [$object getId] 1
    lappend elements [list $kind $object $inversion]
    set nets {}
    foreach {pin parity} {Q 0 Q_N 1} {
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL"} { lappend nets [list [$iterm getNet] $parity] }
    }
  }
  return $elements
}

# Synchronizer instances named in the RTL
set synchronizers {}
foreach file $::env(SCAN_RTL) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match instance} [regexp -all -inline -line {^\s*(?:bac_sync|bac_reset_sync)\s*(?:#\s*\(.*\))?\s+(\w+)\s*\(} $text] {
    lappend synchronizers $instance
  }
}
puts "scan_chains: [llength $synchronizers] synchronizers in the RTL: [join $synchronizers {, }]"

# Read the design and apply an edit, if one is given
puts "scan_chains: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_chains: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# Write the netlist without taps, fill and other cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
file mkdir $out
write_verilog -remove_cells $physical $out/eldorado_bac.v
puts "scan_chains: wrote $out/eldorado_bac.v"

# Flops of the design and the first stage of each synchronizer
set flops {}
set first_stages [dict create]
set pattern [format {(^|/)(%s)/first_stage(\[\d+\])?(\$|$)} [join $synchronizers |]]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  lappend flops $inst
  if {[regexp -- $pattern [string map {\\ {}} [$inst getName]] -> - instance]} {
    dict lappend first_stages $instance [$inst getName]
  }
}
set missing {}
foreach instance $synchronizers {
  if {![dict exists $first_stages $instance]} { lappend missing $instance }
}
set stage_count [llength [concat {*}[dict values $first_stages]]]
result synchronizers [expr {![llength $missing] && [llength $synchronizers]}] \
  "$stage_count first-stage flops in [dict size $first_stages] synchronizers[expr {[llength $missing] ? ", none found for [join $missing {, }]" : ""}]"

# Check the scan ports
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr inputs }
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { incr outputs }
}
result ports [expr {$inputs == $chains && $outputs == $chains}] "$inputs scan inputs and $outputs scan outputs for $chains chains"

# Trace every chain
set dump [open $out/chains.txt w]
set plusargs {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [trace_chain $chain]
  set members {}
  set segments {}
  set lockups {}
  set problems {}
  set previous ""
  set latch ""
  set last [lindex $elements end]
  foreach element [lrange $elements 0 end-1] {
    lassign $element kind inst inversion
    if {$kind eq "latch"} {
      set gate [$inst findITerm GATE_N]
      set transparent_low 1
      if {$gate eq "NULL"} {
        set gate [$inst findITerm GATE]
        set transparent_low 0
      }
      set gate_clock [clock_of [$gate getNet]]
      set open_low [expr {$transparent_low ? $gate_clock : [inverted $gate_clock]}]
      puts $dump "$chain latch [$inst getName] [master_name $inst] open while $open_low is low"
      set latch [list $inst $open_low]
      continue
    }
    set clock [flop_clock $inst]
    puts $dump "$chain [expr {[llength $members] + 1}] [$inst getName] [master_name $inst] $clock"
    lappend members $inst
    dict incr on_chain [$inst getId]
    if {$clock ni $clocks} {
      lappend problems "[$inst getName] is clocked from $clock"
    }

    # Check the clock change against its lockup latch
    if {$previous ne "" && $clock ne [flop_clock $previous]} {
      set launch [flop_clock $previous]
      if {$latch eq ""} {
        lappend problems "no lockup latch from $launch to $clock between [$previous getName] and [$inst getName]"
      } else {
        lassign $latch latch_inst open_low
        if {$open_low ne $launch} {
          lappend problems "lockup [$latch_inst getName] is open while $open_low is low, not while $launch is low"
        }
        lappend lockups "[$latch_inst getName] ($launch to $clock)"
      }
    } elseif {$latch ne ""} {
      puts "note: chain $chain has latch [[lindex $latch 0] getName] inside one clock domain"
    }
    set latch ""

    if {[llength $segments] && [lindex $segments end 0] eq $clock} {
      lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    } else {
      lappend segments [list $clock 1]
    }
    set previous $inst
  }

  # Check the end of the chain
  lassign $last kind port inversion
  if {[llength $last] != 3} {
    lappend problems "the trace stops after [llength $members] flops at a $port"
    set inversion 0
    set traced 0
  } elseif {$port ne "scan_out\[$chain\]"} {
    lappend problems "the chain ends in $port"
    set inversion 0
    set traced 0
  } else {
    set traced [llength $members]
  }
  if {$latch ne ""} {
    lappend problems "latch [[lindex $latch 0] getName] ends the chain"
  }
  if {$previous ne ""} {
    foreach {instance names} $first_stages {
      if {[$previous getName] in $names} {
        lappend problems "the chain ends on [$previous getName], the first stage of synchronizer $instance"
      }
    }
  }

  # Check that no domain comes back after the chain has left it
  set order {}
  foreach segment $segments {
    lassign $segment clock count
    if {$clock in $order} {
      lappend problems "the chain returns to $clock"
    }
    lappend order $clock
  }

  set shown {}
  foreach segment $segments { lappend shown [join $segment " "] }
  puts $dump "$chain end $port"
  puts "scan_chains: chain $chain: [llength $members] flops ([join $shown {, }]), lockup [expr {[llength $lockups] ? [join $lockups {, }] : "none"}], last [expr {$previous eq "" ? "none" : [$previous getName]}][expr {$inversion ? ", inverting" : ""}]"
  result chain$chain [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] flops"}]
  lappend lengths [llength $members]
  lappend plusargs "+length$chain=$traced" "+invert$chain=$inversion"
}
close $dump

# Check that every flop is on exactly one chain
set off {}
set twice {}
foreach inst $flops {
  set count [expr {[dict exists $on_chain [$inst getId]] ? [dict get $on_chain [$inst getId]] : 0}]
  if {$count == 0} { lappend off [$inst getName] }
  if {$count > 1} { lappend twice [$inst getName] }
}
set detail "[llength $flops] flops in the design, [tcl::mathop::+ {*}$lengths] on chains"
if {[llength $off]} { append detail ", [llength $off] on no chain (first [join [lrange $off 0 4] {, }])" }
if {[llength $twice]} { append detail ", [llength $twice] on two chains" }
result coverage [expr {![llength $off] && ![llength $twice]}] $detail

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result balance [expr {$longest - $shortest <= 1}] "$shortest to $longest flops ([join $lengths {, }])"

set channel [open $out/plusargs.txt w]
puts $channel [join $plusargs "\n"]
close $channel

if {$failures} {
  puts "CHAINS FAIL: $failures checks failed"
  exit 1
}
puts "CHAINS PASS"
exit 0
