# Eldorado-BAC power grid

source flow/common.tcl
open_stage 2_2_pins

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cut the rows at the macros, so that the met1 rails, which follow the
# rows, stop at each macro's edge. Drawn from the uncut rows, 306 rails
# crossed the SRAMs, where the kit's rules found 89,118 met1 spacing faults
# against the macros' own met1.
cut_rows

# Cell rails on met1, met4 stripes, and met5 straps across the whole die.
# A met5 strap fed from both ends drops its current times its resistance
# over 8: 4 um straps at a 100 um pitch keep the 44 mA estimate near 15 mV
# on the most loaded strap, under two thirds of the 40 mV limit.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -spacing 25.6 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to each SRAM's met4 ring where they cross it
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Make supply pins of the met5 strap ends on the west and east edges
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [ord::microns_to_dbu 8.0]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} continue
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    utl::error FLW 30 "no met5 strap of $name reaches the die edge"
  }
  puts "grid: $name has $ends supply pins on the west and east edges"
}

# Stop on any met1 rail that crosses a macro
set met1 [[ord::get_db_tech] findLayer met1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $met1} continue
        if {[$wire xMax] > [$macro xMin] && [$wire xMin] < [$macro xMax] && [$wire yMax] > [$macro yMin] && [$wire yMin] < [$macro yMax]} {
          utl::error FLW 31 "a met1 rail of $name crosses [$inst getName]"
        }
      }
    }
  }
}

# Check every supply pin and that each net is one piece
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_grid
