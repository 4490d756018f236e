# Floorplan check, failing case

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Turn one north macro to R0
foreach inst [$block getInsts] {
  if {[string match "*g_macro*7*line_sram/macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad_floorplan: [$inst getName] turned to R0"
  }
}

# Move the output valid onto the west edge
set die [$block getDieArea]
place_pin -pin_name out_valid -layer met3 -location [list 0 [ord::dbu_to_microns [expr {[$die yMax] / 2}]]] -pin_size {1.6 0.3} -force_to_die_boundary
puts "bad_floorplan: out_valid moved to the west edge"

# Drop the first keep-out between macros
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
puts "bad_floorplan: one soft blockage removed"

# Add a plain flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] bad_plain_flop]
puts "bad_floorplan: plain flop [$flop getName] added"

# Let signals route on met5
$block setMaxRoutingLayer [[$tech findLayer met5] getRoutingLevel]
puts "bad_floorplan: signal routing opened to met5"

# Draw a met1 rail of VDD across the first south macro
foreach inst [$block getInsts] {
  if {[string match "*g_macro*0*line_sram/macro" [$inst getName]]} {
    set macro [$inst getBBox]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer met1] [expr {[$macro xMin] - 1000}] $y [expr {[$macro xMax] + 1000}] [expr {$y + 480}] FOLLOWPIN
    puts "bad_floorplan: a met1 rail drawn across [$inst getName]"
  }
}

# Add two line-buffer macros' worth of area
foreach index {0 1} {
  odb::dbInst_create $block [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] bad_extra_sram_$index
}
puts "bad_floorplan: two unplaced SRAMs added"

# Make the die square
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
puts "bad_floorplan: die made square"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
