# Eldorado-BAC edits of a routed database
#
# A wire left on a moved or resized cell's pin is bent to the pin's new
# place, which the detailed router cannot read (DRT-1010), and a net that
# gains a pin needs its route again. So every edit of a routed database
# holds the cells it does not mean to move, and drops the wires of each net
# whose pins changed, for the router to route again.

# Each net's pins, with their cell's place, orientation and master
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

# Hold every placed cell, or those that kept their master since masters
# was taken, and give back the list to release
proc hold_cells {{masters {}}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict size $masters]} {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held { $inst setPlacementStatus PLACED }
}

proc placed_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Drop the wires of every net whose pins differ from before
proc drop_changed_wires {before} {
  set block [ord::get_db_block]
  set dropped 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# Repair antennas on a routed database with every placed cell held, so
# that only the new diodes are placed, and drop the wires of the nets that
# got one
proc repair_routed_antennas {args} {
  set before [net_pins]
  set held [hold_cells]
  repair_antennas sky130_fd_sc_hd__diode_2 {*}$args
  release_cells $held
  set dropped [drop_changed_wires $before]
  puts "antennas: wires of $dropped nets dropped for the new diodes"
}
