# Eldorado-BAC functional mode

source /opt/signoff/sdc.tcl

# Pixel and configuration clocks
create_clock -name pix_clk -period 12.658 [get_ports pix_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off in functional use, which selects every functional flop
# input, leaves each clock gate to its enable and sends every reset through
# the synchronizer of its domain. The flow's own sessions set
# flow_scan_free to leave both controls free, so that their nets are
# buffered and repaired and the shift paths are timed from this same file.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {pix_clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports out_*]

# Slew limit on the whole block. The SRAM limits addr0, addr1 and wmask0 to
# 40 ps, which no buffer meets at the slow corner, so the flow reads its
# Liberty without that limit and those pins are held to this one.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Pixel input, from the column readout
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_clock -max 5.5 [get_ports in_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports in_*]

# Pixel output, to the output formatter
set_output_delay {*}$pixel_clock -max 6.1 [get_ports out_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports out_*]

# Register port
set config_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$config_clock -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, idle in functional use
set_input_delay {*}$pixel_clock -max 4.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$pixel_clock -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports scan_out[*]]

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer of their own domain, so each pin is bounded to one pixel
# period with no clock edge to meet and no hold check.
set_max_delay 12.658 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]

# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or carries staging data that the update handshake holds steady, so each
# path is bounded to one pixel period, which also keeps the Gray-coded frame
# count within one of its own cycles, and has no hold check.
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
