# Eldorado-BAC compact derivative stage

# Run a stage script on the derivative's build folder. The base's scripts
# source flow/common.tcl, which sets the folder to build/flow, so that line
# is skipped once the folder is set here.
source flow/common.tcl
set flow_dir build/compact
set reports_dir $flow_dir/reports
file mkdir $reports_dir

rename source ::compact_source
proc source {args} {
  if {[lindex $args end] eq "flow/common.tcl"} return
  uplevel 1 [list ::compact_source {*}$args]
}

# Open the derivative's own input where it has a stage that the base has not
if {[info exists ::env(COMPACT_INPUT)]} {
  rename open_stage ::compact_open_stage
  proc open_stage {name} { ::compact_open_stage $::env(COMPACT_INPUT) }
}

source $::env(COMPACT_STAGE)
