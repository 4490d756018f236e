# Eldorado-BAC extraction of routed wires

# Extract the routed wires with the kit's maximum rules for the slow corner
# and its minimum rules for the fast one, as sign-off does, and read each
# corner's parasitics
proc extract_corners {name} {
  global flow_dir
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  foreach {corner extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $flow_dir/$name.$corner.spef
  }
  read_corners $name
}

# Read the parasitics that extract_corners wrote
proc read_corners {name} {
  global flow_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$name.$corner.spef
  }
}
