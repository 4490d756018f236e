# Eldorado-BAC compact scan capture hold

source flow/common.tcl
set flow_dir build/compact
set reports_dir $flow_dir/reports
set ::clock_tree_built 1
fconfigure stdout -buffering line

# Open the tree with the scan capture constraints. Both clocks run from
# the tester's one waveform, so the paths between the trees are timed as
# synchronous paths. The functional mode bounds the same paths by
# set_max_delay with no hold check, and the delay added here takes only
# part of that bound.
read_libraries
read_db $flow_dir/4_2_shift_hold.odb
read_constraints flow/eldorado_bac_capture.sdc
set_wire_models
set_repair_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Report the worst capture hold paths between the clocks at each corner
set capture_report {
  puts "timing: $stage_name capture hold between the clocks"
  foreach {from to} {pix_clk cfg_clk cfg_clk pix_clk} {
    foreach corner {slow fast} {
      report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -corner $corner \
        -group_path_count 3 -format end
    }
  }
}
set stage_name 4_3_capture_hold_before
eval $capture_report

# Repair hold at both corners with a margin for the routed wires
repair_timing -hold -hold_margin 0.1 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
set stage_name 4_3_capture_hold
eval $capture_report

save_stage 4_3_capture_hold
