# Eldorado-BAC extraction of the routed repair, in a session of its own

source flow/eco_session.tcl
set start [clock seconds]
eco_read_libraries
read_db $eco_output.odb

# Extract with the kit's maximum rules for the slow corner and its minimum
# rules for the fast one, into SPEF named as the input's
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set folder ${eco_output}_parasitics
file mkdir $folder
define_process_corner -ext_model_index 0 X
foreach {corner name} $eco_spef_corners {
  extract_parasitics -ext_model_file $rules.[dict get {slow max fast min} $corner].calibre
  write_spef $folder/$name.spef
}
puts "eco: extracted $eco_output.odb into $folder in [expr {[clock seconds] - $start}] s"
