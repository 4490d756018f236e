# Eldorado-BAC hand-off timing report

source flow/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
open_corner $corner
read_mode $::env(HANDOFF_SDC)

# Report setup and hold on the extracted wires
set report $handoff_dir/${design}_${mode}_$corner.timing.rpt
set channel [open $report w]
puts $channel "$design, mode $mode, corner $corner, from $handoff_db"
puts $channel "Constraints: $::env(HANDOFF_SDC); parasitics: ${design}_$corner.spef"
close $channel
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "handoff: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Write the constraints as the timer holds them, with the port budgets
# resolved to their reference pins and without the sign-off helper
write_sdc -no_timestamp -digits 4 $handoff_dir/work/${design}_${mode}_$corner.sdc
