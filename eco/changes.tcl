# Eldorado-BAC ECO changes

source flow/eco_session.tcl
read_db $eco_output.odb

# Standard cells only: the SRAMs and the fill, decap, tap and antenna
# diode cells are left out, as the change budget leaves them out
proc counted {master} {
  foreach pattern {sky130_sram* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__diode_*} {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

proc sequential {master} {
  return [regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlrt|dlrb|s?dlclkp)} $master]
}

# Compare each cell with the round's input. A cell that kept its name is
# moved when its place or orientation changed, whether or not it was also
# resized, so that cells which legalization shifted count too.
set input [eco_read_cells $eco_dir/$eco_name.input_cells]
set counts [dict create start 0 added 0 removed 0 resized 0 moved 0]
set flops [dict create added {} removed {}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![counted $master]} continue
  set name [$inst getName]
  if {![dict exists $input $name]} {
    dict incr counts added
    if {[sequential $master]} { dict lappend flops added $name }
    continue
  }
  lassign [dict get $input $name] old_master x y orient
  if {$old_master ne $master} { dict incr counts resized }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts moved }
}
dict for {name entry} $input {
  set master [lindex $entry 0]
  if {![counted $master]} continue
  dict incr counts start
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    if {[sequential $master]} { dict lappend flops removed $name }
  }
}

# Report the count as a share of the input's standard cells
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set percent [expr {100.0 * $touched / [dict get $counts start]}]
set line [list touched {*}$counts touched $touched touched_percent [format %.2f $percent] \
  flops_added [llength [dict get $flops added]] flops_removed [llength [dict get $flops removed]]]
set channel [open $eco_reports/$eco_name.figures a]
puts $channel $line
close $channel
puts "eco figures: $line"
dict for {kind names} $flops {
  if {[llength $names]} { puts "eco: sequential cells $kind: [join $names {, }]" }
}
