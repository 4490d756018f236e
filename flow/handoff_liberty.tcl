# Eldorado-BAC timing model

source flow/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
open_corner $corner

# The model's constraints have no driving cells, because a driver on the
# clock port would be counted into every arc of the model
read_mode $::env(HANDOFF_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "handoff: wrote $handoff_dir/${design}_$corner.lib"
