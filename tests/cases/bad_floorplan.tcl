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

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
