# Eldorado-BAC clock net repair on a routed database

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [string match *clkbuf* [[$inst getMaster] getName]]
}

# Move every register or clock gate that the tree builder left on a trunk,
# a net that also drives clock buffers, to the nearest leaf buffer of that
# trunk. On the trunk such a register saw the trunk's slew, up to 350 ps at
# the typical corner against a 150 ps limit, and arrived a leaf early.
proc move_trunk_sinks {} {
  set moved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} continue
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        # A port-skew delay buffer delays its one port register and is no
        # leaf: sinks moved onto it would share a clkbuf_1 and its delay
        if {[string match port_skew_delay_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set drives_registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![is_clock_buffer [$load getInst]]} { set drives_registers 1 }
        }
        if {$drives_registers} { lappend leaves $inst }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    if {![llength $leaves] || ![llength $sinks]} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }
      $sink disconnect
      $sink connect [[$nearest findITerm X] getNet]
      lappend moved [[$sink getInst] getName]
    }
  }
  puts "clock repair: [llength $moved] registers and gates moved from trunks to leaf buffers"
  return $moved
}

# Split a clock net whose slowest sink sees more than the given slew at the
# slow corner: a copy of its buffer, beside it on the same input, takes the
# sinks on the far side of the sinks' middle. Both halves keep one buffer
# level, so their arrivals stay together.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit || [llength $sinks] < 4} continue

    # Split only behind a clock buffer: a clock gate's output drove a copy
    # placed among the far sinks through a long wire, at 1.04 ns of slew
    set feeder [clock_net_driver [[$driver findITerm A] getNet]]
    if {$feeder eq "" || ![is_clock_buffer $feeder]} continue

    # Cut the sinks at their median along the longer side of their box
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set middle [lindex [expr {$axis ? $ys : $xs}] [expr {[llength $sinks] / 2}]]
    lassign [$driver getLocation] driver_x driver_y
    set driver_side [expr {($axis ? $driver_y : $driver_x) >= $middle}]
    set far {}
    foreach sink $sinks {
      set position [lindex [[$sink getInst] getLocation] $axis]
      if {($position >= $middle) != $driver_side} { lappend far $sink }
    }
    if {![llength $far] || [llength $far] == [llength $sinks]} continue

    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach sink $far {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation $driver_x $driver_y
    $copy setPlacementStatus PLACED
    lappend split [$net getName]
    puts [format "clock repair: %s split, %d of %d sinks moved, worst slew %.3f ns" [$net getName] [llength $far] [llength $sinks] $worst]
  }
  puts "clock repair: [llength $split] clock nets split"
  return $split
}
