# Eldorado-BAC feeds through the gaps between macros
#
# The strips between the macro rows and the die edge hold the buffers of
# the write-port pins, and repair buffers placed on straight lines from the
# channel. A net from the channel to a strip can only be routed through a
# gap between macros, 60 um wide, or round the row's ends; the global
# router, allowed some overflow, took the straight line over the macro
# instead, and detailed routing then left shorts to the macro's metal. So
# each such net gets a buffer in the gap nearest its pins in the strip, at
# mid-height of the row, and the router finds the gap by the shortest path.

proc macro_rows {} {
  set south {}
  set north {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { lappend south $box } else { lappend north $box }
  }
  set rows {}
  foreach {name boxes} [list south $south north $north] {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    dict set rows $name [dict create \
      y0 [[lindex $boxes 0] yMin] y1 [[lindex $boxes 0] yMax] \
      x0 [[lindex $boxes 0] xMin] x1 [[lindex $boxes end] xMax] \
      boxes $boxes]
  }
  return $rows
}

# The x of each way through a row: the strip west of the first macro, each
# gap, and the space east of the last macro
proc row_ways {row} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes [dict get $row boxes]
  set ways [list [expr {([$core xMin] + [[lindex $boxes 0] xMin]) / 2}]]
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    lappend ways [expr {([[lindex $boxes $index] xMax] + [[lindex $boxes [expr {$index + 1}]] xMin]) / 2}]
  }
  lappend ways [expr {[[lindex $boxes end] xMax] + [ord::microns_to_dbu 20.0]}]
  return $ways
}

# Where a pin lies: in a strip beyond a row and within its span, in the
# channel within the span, or elsewhere (open), from which both are reached
proc pin_region {iterm rows} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set south [dict get $rows south]
  set north [dict get $rows north]
  set x0 [expr {min([dict get $south x0], [dict get $north x0])}]
  set x1 [expr {max([dict get $south x1], [dict get $north x1])}]
  if {$x < $x0 || $x > $x1} { return open }
  if {$y < [dict get $south y0]} { return south }
  if {$y > [dict get $north y1]} { return north }
  if {$y > [dict get $south y1] && $y < [dict get $north y0]} { return channel }
  return gap
}

proc feed_through_gaps {stage} {
  set block [ord::get_db_block]
  set rows [macro_rows]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set fed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set region macro
      } else {
        set region [pin_region $iterm $rows]
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_region $region
      } else {
        dict lappend groups $region $iterm
      }
    }
    # Constants keep their tie cell beside the pin, and macro pins keep
    # the buffers beside them
    if {$driver eq "" || [$net isDoNotTouch]} continue
    if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    set strips [lsearch -all -inline -regexp [dict keys $groups] {^(south|north)$}]
    if {$driver_region in {south north}} {
      # A driver in a strip feeds the loads outside its strip from the gap
      set far {}
      dict for {region loads} $groups {
        if {$region ne $driver_region && $region ni {gap open macro}} { lappend far {*}$loads }
      }
      if {![llength $far]} continue
      set feeds [list [list $driver_region $far [pin_box_x $driver]]]
    } else {
      if {![llength $strips] || ![dict exists $groups channel] && $driver_region ne "channel"} continue
      set feeds {}
      foreach region $strips {
        set loads [dict get $groups $region]
        set xs [lmap iterm $loads {pin_box_x $iterm}]
        lappend feeds [list $region $loads [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      }
    }
    foreach feed $feeds {
      lassign $feed region loads x
      set row [dict get $rows $region]
      set best ""
      foreach way [row_ways $row] {
        if {$best eq "" || abs($way - $x) < abs($best - $x)} { set best $way }
      }
      set name gap_feed_${stage}_[incr fed]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set y [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
      $buffer setLocation [expr {$best - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "gaps: $fed buffers feed nets through the gaps between macros"
  return $fed
}

proc pin_box_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
