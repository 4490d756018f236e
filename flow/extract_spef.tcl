# Eldorado-BAC extraction of a routed stage, in a session of its own
#
# Extraction reorders each net's wires in the database, and a later
# detailed route in the same session then reads some of them as bent
# (DRT-1010). So a stage that routes again takes its parasitics from files
# that this script writes: $flow_dir/$STAGE.slow.spef and .fast.spef.

source flow/common.tcl
source flow/extract.tcl
read_libraries
read_db $flow_dir/$::env(STAGE).odb
extract_corners $::env(STAGE)
