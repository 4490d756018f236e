# Eldorado-BAC compact scan capture hold

source flow/common.tcl
set ::clock_tree_built 1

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

proc report_capture_timing {name} {
  foreach {from to} {pix_clk cfg_clk cfg_clk pix_clk} {
    foreach corner {slow fast} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -corner $corner -group_path_count 1 -endpoint_path_count 1]
      set misses [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      puts [format "timing: %s capture %s to %s %s hold WNS %.3f ns, %d endpoints below 0" $name $from $to $corner \
        [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}] [llength $misses]]
    }
  }
}
report_capture_timing 4_3_capture_hold_before

# Repair hold at both corners with a margin for the routed wires
repair_timing -hold -hold_margin 0.1 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_capture_timing 4_3_capture_hold

save_stage 4_3_capture_hold
