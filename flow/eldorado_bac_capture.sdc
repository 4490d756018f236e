# Eldorado-BAC scan capture

source /opt/signoff/sdc.tcl

# Tester clocks, one 25 MHz waveform on both pins, as in shift
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# Capture with scan mode on and scan enable low, so that every flop takes
# its functional input, the clock gates follow their enables, the SRAM
# selects stay inactive and the resets come straight from their pins,
# which the tester holds released
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {pix_rst_n cfg_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {pix_clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports out_*]
set_max_transition 0.5 [current_design]

# On-chip variation, and twice as much on the typical-only SRAM view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Ports at the shift mode's budgets
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_clock -max 10.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$pixel_clock -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports scan_out[*]]
set_input_delay {*}$pixel_clock -max 5.5 [get_ports in_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports in_*]
set_output_delay {*}$pixel_clock -max 6.1 [get_ports out_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports out_*]
set config_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$config_clock -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
