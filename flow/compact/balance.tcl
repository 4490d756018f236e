# Eldorado-BAC compact pixel tree balance

# The tree builder balances each gated branch against the free registers
# with delay buffers (delaybuf_*) above the gate, and overshoots the small
# branches by about 1 ns. These procedures take out padding above the
# latest branches and build the earliest branches one buffer deeper below
# their gates, until the pixel clock's sinks lie within a window.

# Arrival of each pixel clock sink at the slow corner, in ns: registers and
# SRAM clock pins, by database pin
proc pixel_sinks {} {
  global sram_master
  estimate_parasitics -placement
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "pix_clk"} continue
    dict for {pin corners} $pins {
      lappend sinks [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]]
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $sram_master} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times pix_clk]} {
        lappend sinks [list [sta::sta_to_db_pin $pin] [expr {[dict get $times pix_clk slow] * 1e9}]]
      }
    }
  }
  return $sinks
}

# Cells between a sink and the clock pin, nearest first
proc clock_ancestors {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    lappend cells $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  return $cells
}

# Least and most arrival of the sinks below each cell of the tree, and
# the cells above a clock gate
proc branch_spans {sinks} {
  set spans {}
  set ::above_gates {}
  foreach sink $sinks {
    lassign $sink iterm time
    set gated 0
    foreach cell [clock_ancestors $iterm] {
      if {$gated} { dict set ::above_gates $cell 1 }
      if {[string match *dlclkp* [[$cell getMaster] getName]]} { set gated 1 }
      if {[dict exists $spans $cell]} {
        lassign [dict get $spans $cell] low high
        dict set spans $cell [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
      } else {
        dict set spans $cell [list $time $time]
      }
    }
  }
  return $spans
}

proc remove_padding {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc deepen_branch {cell index} {
  set block [ord::get_db_block]
  set pin [expr {[$cell findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set output [[$cell findITerm $pin] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] branch_level_$index]
  set net [odb::dbNet_create $block branch_level_${index}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$cell getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each step removes the padding above the latest sinks or deepens the
# branch of the earliest ones, whichever the spans allow
proc balance_pixel_tree {window steps} {
  set tried {}
  set last_step ""
  set spread_before 1e9
  for {set step 1} {$step <= $steps} {incr step} {
    set sinks [pixel_sinks]
    set times [lmap sink $sinks { lindex $sink 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "balance: step %d pixel sinks %d from %.3f to %.3f ns, spread %.3f ns" $step [llength $sinks] $low $high [expr {$high - $low}]]

    # Undo a deeper branch that widened the spread, and leave it as it was
    if {$high - $low > $spread_before + 0.001 && $last_step ne ""} {
      lassign $last_step buffer cell
      puts "balance: undid the deeper branch below $cell"
      remove_padding $buffer
      dict set tried $cell 1
      set last_step ""
      continue
    }
    set last_step ""
    set spread_before [expr {$high - $low}]
    if {$high - $low <= $window} return
    set spans [branch_spans $sinks]

    # Take out the padding with the most late sinks below it whose earliest
    # sink stays clear of the earliest of all
    set best ""
    dict for {cell span} $spans {
      if {![string match delaybuf_* [$cell getName]]} continue
      lassign $span first last
      if {$last < $high - 0.05 || $first - 0.35 < $low} continue
      if {$best eq "" || $first > [lindex $best 1]} { set best [list $cell $first] }
    }
    if {$best ne ""} {
      puts "balance: removed padding [[lindex $best 0] getName]"
      remove_padding [lindex $best 0]
      continue
    }

    # Else build the branch of the earliest sink one level deeper, below
    # the cell nearest the root whose latest sink stays clear of the
    # latest of all
    set earliest [lindex [lsort -real -index 1 $sinks] 0 0]
    set best ""
    foreach cell [clock_ancestors $earliest] {
      lassign [dict get $spans $cell] first last
      if {$last + 0.3 > $high || [dict exists $::above_gates $cell]} break
      if {![dict exists $tried [$cell getName]]} { set best $cell }
    }
    if {$best ne ""} {
      puts "balance: deepened the branch below [$best getName]"
      set last_step [list [deepen_branch $best $step] [$best getName]]
      continue
    }
    puts "balance: no step narrows the spread further"
    return
  }
}
