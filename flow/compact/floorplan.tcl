# Eldorado-BAC compact floorplan

source flow/common.tcl

# Read the base's netlist
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $flow_dir/views/$sram_master.lef
read_libraries
read_verilog $flow_dir/1_synth.v
link_design eldorado_bac
read_constraints
check_constrained
check_exceptions

# Size the outline: 2.5 to 1 with the base's core margins, 472 rows, so
# that the derivative's expected routed area fills 65% of the core
set die_width 3264.0
set die_height 1305.6
set core_margin_x 10.12
set core_margin_y 10.88
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
puts [format "floorplan: core %.2f %.2f %.2f %.2f, %d rows" $core_x0 $core_y0 $core_x1 $core_y1 [llength [$block getRows]]]

# Sort the line-buffer macros into rows: the left half-row south, the
# right half-row north, each in slot order from the west
set rows [dict create south {} north {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {linebuf/g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 10 "cannot tell the half and slot of SRAM $name"
  }
  dict lappend rows [expr {$index < 4 ? "south" : "north"}] [list [expr {$index % 4}] $inst]
}
foreach row {south north} {
  if {[llength [dict get $rows $row]] != 4} {
    utl::error FLW 11 "expected four SRAMs in the $row row, found [llength [dict get $rows $row]]"
  }
}

# Place each row as two pairs, 40 um in from the west and east core edges
# with 60 um inside a pair, and leave the logic column between the pairs.
# Each macro's top edge sits 0.8 um above a multiple of 6.9 um, where the
# routing grid reaches every pin.
set edge_space 40.0
set macro_space 60.0
set site_width 0.46
set track_step 6.9
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set south_top [expr {ceil(($core_y0 + $edge_space + $macro_height - 0.8) / $track_step) * $track_step + 0.8}]
set north_top [expr {floor(($core_y1 - $edge_space - 0.8) / $track_step) * $track_step + 0.8}]
set pitch [expr {$macro_width + ceil($macro_space / $site_width) * $site_width}]
set west_x [expr {$core_x0 + ceil($edge_space / $site_width) * $site_width}]
set east_x [expr {$core_x0 + floor(($core_x1 - $edge_space - 2 * $macro_width - $macro_space - $core_x0) / $site_width) * $site_width}]
set slot_x [list $west_x [expr {$west_x + $pitch}] $east_x [expr {$east_x + $pitch}]]
set placed_rows [dict create \
  south [list R0 [expr {$south_top - $macro_height}]] \
  north [list MX [expr {$north_top - $macro_height}]]]

foreach row {south north} {
  lassign [dict get $placed_rows $row] orientation y
  foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
    lassign $entry slot inst
    set x [lindex $slot_x $slot]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s row slot %d %s at %.2f %.2f %s" $row $slot [$inst getName] $x $y $orientation]
  }
}
puts [format "floorplan: logic column %.2f um wide, channel %.2f um tall" \
  [expr {$east_x - $west_x - $pitch - $macro_width}] [expr {$north_top - $macro_height - $south_top}]]

# Keep logic out of the gap inside each pair
foreach row {south north} {
  set placed [lsort -integer -index 0 [dict get $rows $row]]
  foreach slot {0 2} {
    set west [[lindex $placed $slot 1] getBBox]
    set east [[lindex $placed [expr {$slot + 1}] 1] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
  }
}

check_macros

save_stage 2_1_floorplan
