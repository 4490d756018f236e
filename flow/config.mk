# Eldorado-BAC synthesis

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS := $(PROJECT)/build/flow/views

export DESIGN_NAME = eldorado_bac
export DESIGN_NICKNAME = eldorado_bac
export PLATFORM = sky130hd
export WORK_HOME = $(PROJECT)/build/flow/orfs

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT)/rtl/bac_pkg.sv \
  $(filter-out %/bac_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT)/flow/eldorado_bac.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12658

# Line-buffer SRAM, run-time views
export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# Keep enable flops out, since their scan twins (sedfxtp) add a second mux
# to every datapath path and the pipeline gates its clocks instead.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Map for delay. The area script's mapper buffers for delay, and without
# the generic ABC pass ahead of it the adder and multiplier trees keep
# their shape. The kit's adder map stays: leaving it out doubled the cells
# for 0.8 ns of a pipeline that already had 4.5 ns to spare.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# Keep the unit modules, so that cell names carry them into placement
export SYNTH_HIERARCHICAL = 1
