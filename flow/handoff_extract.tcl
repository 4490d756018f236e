# Eldorado-BAC hand-off parasitics

source flow/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
read_db $handoff_db

# Extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules.[dict get $corner_rc $corner].calibre
write_spef $handoff_dir/${design}_$corner.spef
puts "handoff: wrote $handoff_dir/${design}_$corner.spef"
