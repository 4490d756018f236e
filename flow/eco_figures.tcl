# Eldorado-BAC routed repair figures of one mode

source flow/eco_session.tcl
set mode [eco_setting figures_mode functional]
set sdc [dict get [list functional $eco_sdc shift $eco_shift_sdc] $mode]
eco_read [eco_setting figures_input $eco_output.odb] $sdc
eco_figures [eco_setting figures_label after] $mode
if {$mode eq "functional"} {
  report_corner_timing ${eco_name}_[eco_setting figures_label after]
  report_port_skew ${eco_name}_[eco_setting figures_label after]
}
