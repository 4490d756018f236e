# Eldorado-BAC hold repair in the scan shift mode

source flow/common.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1

# Open the tree with the shift mode's constraints. There both clocks run
# from one tester waveform, so the paths between the pixel and
# configuration trees are timed as synchronous paths, and their hold
# checks see the two trees' different insertion delays. The functional
# mode bounds the same paths by set_max_delay with no hold check, so the
# delay added here costs it nothing that the next stages do not time.
read_libraries
read_db $flow_dir/4_1_cts.odb
read_constraints flow/eldorado_bac_shift.sdc
set_wire_models
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

proc report_shift_timing {name} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "timing: %s shift %s setup WNS %.3f ns, hold WNS %.3f ns" $name $corner $setup $hold]
  }
}
report_shift_timing 4_2_shift_hold_before

# Repair hold at both corners with a margin for the routed wires
repair_timing -hold -hold_margin 0.1 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_shift_timing 4_2_shift_hold
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports_dir/4_2_shift_hold.timing.rpt

save_stage 4_2_shift_hold
