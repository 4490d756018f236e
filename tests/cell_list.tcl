# Eldorado-BAC cell list

read_db $::env(CELL_LIST_DB)
set block [ord::get_db_block]
set out [open $::env(CELL_LIST_OUT) w]

# List every instance with its master, origin, orientation and kind
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $name]} {
    set kind physical
  } elseif {[$master isSequential]} {
    set kind sequential
  } else {
    set kind logic
  }
  set origin [$inst getOrigin]
  puts $out [list [$inst getName] $name [lindex $origin 0] [lindex $origin 1] [$inst getOrient] $kind]
  incr count
}
close $out
puts "cell_list: $count instances of $::env(CELL_LIST_DB) in $::env(CELL_LIST_OUT)"
