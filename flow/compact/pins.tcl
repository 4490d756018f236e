# Eldorado-BAC compact pins

source flow/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Sort the ports by edge: the pixel input and its clock and reset on the
# west, the pixel output on the east, and the register port, its clock and
# reset and the scan ports on the south.
set edges [dict create west {} east {} south {}]
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  switch -regexp -- $port {
    {^in_} - {^pix_(clk|rst_n)$} { dict lappend edges west $port }
    {^out_} { dict lappend edges east $port }
    {^reg_} - {^cfg_(clk|rst_n)$} - {^scan_} { dict lappend edges south $port }
    default { utl::error FLW 20 "no edge for port $port" }
  }
}

# Order an edge: control ports first, then data with the clock and reset
# in its middle
proc edge_order {ports first middle} {
  set rest {}
  foreach port $ports {
    if {$port ni $first && $port ni $middle} { lappend rest $port }
  }
  set half [expr {[llength $rest] / 2}]
  return [concat $first [lrange $rest 0 [expr {$half - 1}]] $middle [lrange $rest $half end]]
}
set west [edge_order [dict get $edges west] {in_valid in_sol in_sof} {pix_clk pix_rst_n}]
set east [edge_order [dict get $edges east] {out_valid out_sol out_sof} {}]
set register_ports [lsearch -all -inline -not -regexp [dict get $edges south] {^scan_}]
set scan_ports [lsearch -all -inline -regexp [dict get $edges south] {^scan_}]
set south [concat [edge_order $register_ports {reg_req reg_we} {cfg_clk cfg_rst_n}] $scan_ports]

# Centre the pixel ports on the channel between the macro rows, at a pitch
# of six met3 tracks
set macro_tops {}
set macro_bottoms {}
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_tops [ord::dbu_to_microns [$box yMax]]
  lappend macro_bottoms [ord::dbu_to_microns [$box yMin]]
  if {[$inst getOrient] eq "R0"} {
    lappend south_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set channel_low [tcl::mathfunc::min {*}$macro_tops]
set channel_high [tcl::mathfunc::max {*}$macro_bottoms]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set pitch_met3 [expr {6 * 0.68}]
set pitch_met2 [expr {10 * 0.46}]

foreach {edge x} [list west 0 east $die_width] {
  set ports [set $edge]
  set y0 [expr {$channel_middle - ([llength $ports] - 1) * $pitch_met3 / 2}]
  set y0 [expr {round(($y0 - 0.34) / 0.68) * 0.68 + 0.34}]
  foreach port $ports {
    place_pin -pin_name $port -layer met3 -location [list $x $y0] -pin_size {1.6 0.3} -force_to_die_boundary
    set y0 [expr {$y0 + $pitch_met3}]
  }
  puts [format "pins: %d on the %s edge" [llength $ports] $edge]
}

# Centre the register port and scan on the logic column, the widest space
# between neighbouring macros of the south row, where the register block
# stands
set south_boxes [lsort -real -index 0 $south_boxes]
set column {}
for {set index 0} {$index + 1 < [llength $south_boxes]} {incr index} {
  set west [lindex $south_boxes $index 1]
  set east [lindex $south_boxes [expr {$index + 1}] 0]
  if {![llength $column] || $east - $west > [lindex $column 1] - [lindex $column 0]} {
    set column [list $west $east]
  }
}
lassign $column column_west column_east
set span [expr {([llength $south] - 1) * $pitch_met2}]
if {$span > $column_east - $column_west} {
  utl::error FLW 22 [format "the south edge's %d ports take %.1f um, the logic column %.1f um" \
    [llength $south] $span [expr {$column_east - $column_west}]]
}
set x0 [expr {($column_west + $column_east - $span) / 2}]
set x0 [expr {round(($x0 - 0.23) / 0.46) * 0.46 + 0.23}]
foreach port $south {
  place_pin -pin_name $port -layer met2 -location [list $x0 0] -pin_size {0.14 1.6} -force_to_die_boundary
  set x0 [expr {$x0 + $pitch_met2}]
}
puts [format "pins: %d on the south edge, in the logic column from %.2f to %.2f um" [llength $south] $column_west $column_east]

# Check that every port is placed on its edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "other"}]
  if {$side eq "other" || $name ni [dict get $edges $side]} { lappend misplaced $name }
}
if {[llength $misplaced]} {
  utl::error FLW 21 "ports off their edge: $misplaced"
}

save_stage 2_2_pins
