# Eldorado-BAC abstract and netlist

source flow/handoff_common.tcl
read_db $handoff_db

# Write the abstract. Every routing layer that the block uses is blocked
# whole, so the top routes over it on met5 alone and joins the supplies at
# the met5 pins on the west and east edges.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "handoff: wrote $handoff_dir/$design.lef"

# Write the netlist without fill and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff_dir/$design.v
puts "handoff: wrote $handoff_dir/$design.v without [llength $physical] physical-only cell types"
