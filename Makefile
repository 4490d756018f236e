# Eldorado-BAC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS := 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/eldorado_bac/base
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

.PHONY: all synth floorplan place check-floorplan early congestion picture FORCE
all: place

# Content stamps. A stamp lists the hashes of its inputs and the stamp of
# the stage before, and is rewritten only when one of them changes. Each
# stage depends on its stamp, and on the database before it only for order,
# so it reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS)
	@next=$@.next.$$$$; sha256sum $(filter-out FORCE,$^) >$$next; \
	  if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "stamp: $(@F) changed"; fi
endef

# Time a stage and keep its log
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): started"
	@start=$$(date +%s); \
	  $(OPENROAD) flow/$(2).tcl >$(LOGS)/$(1).log 2>&1 || { echo "$(1): failed, see $(LOGS)/$(1).log"; tail -5 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# SRAM views
$(STAMPS)/views: scripts/sram_views.sh FORCE
	$(stamp)

$(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef &: $(STAMPS)/views
	scripts/sram_views.sh $(BUILD)/views
	@touch $(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef

# Synthesis
RTL := $(sort $(wildcard rtl/*.sv))

$(STAMPS)/synth: $(STAMPS)/views $(RTL) flow/config.mk flow/eldorado_bac.sdc FORCE
	$(stamp)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(BUILD)/views/$(SRAM).lib
	@mkdir -p $(LOGS)
	@echo "synth: started"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_THREADS) clean_synth >/dev/null; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_THREADS) \
	    $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v >$(LOGS)/synth.log 2>&1 || { echo "synth: failed, see $(LOGS)/synth.log"; tail -5 $(LOGS)/synth.log; exit 1; }; \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@awk '/=== design hierarchy ===/ { found = 1 } found && /eldorado_bac$$/ { print "synth: " $$1 " cells, " $$2 " um2 with the SRAMs"; exit }' \
	  $(BUILD)/orfs/reports/sky130hd/eldorado_bac/base/synth_stat.txt

# Floorplan, pins, power grid, taps and scan flops
$(STAMPS)/floorplan: $(STAMPS)/synth flow/floorplan.tcl flow/common.tcl FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/1_synth.v
	$(call run_stage,2_1_floorplan,floorplan)

$(STAMPS)/pins: $(STAMPS)/floorplan flow/pins.tcl FORCE
	$(stamp)
$(BUILD)/2_2_pins.odb: $(STAMPS)/pins | $(BUILD)/2_1_floorplan.odb
	$(call run_stage,2_2_pins,pins)

$(STAMPS)/grid: $(STAMPS)/pins flow/grid.tcl FORCE
	$(stamp)
$(BUILD)/2_3_grid.odb: $(STAMPS)/grid | $(BUILD)/2_2_pins.odb
	$(call run_stage,2_3_grid,grid)

$(STAMPS)/taps: $(STAMPS)/grid flow/taps.tcl FORCE
	$(stamp)
$(BUILD)/2_4_taps.odb: $(STAMPS)/taps | $(BUILD)/2_3_grid.odb
	$(call run_stage,2_4_taps,taps)

$(STAMPS)/scan: $(STAMPS)/taps flow/scan.tcl FORCE
	$(stamp)
$(BUILD)/2_5_scan.odb: $(STAMPS)/scan | $(BUILD)/2_4_taps.odb
	$(call run_stage,2_5_scan,scan)

floorplan: $(BUILD)/2_5_scan.odb

# Placement
$(STAMPS)/global_place: $(STAMPS)/scan flow/global_place.tcl FORCE
	$(stamp)
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place | $(BUILD)/2_5_scan.odb
	$(call run_stage,3_1_global_place,global_place)

$(STAMPS)/scan_chains: $(STAMPS)/global_place flow/scan_chains.tcl FORCE
	$(stamp)
$(BUILD)/3_2_scan_chains.odb: $(STAMPS)/scan_chains | $(BUILD)/3_1_global_place.odb
	$(call run_stage,3_2_scan_chains,scan_chains)

$(STAMPS)/detail_place: $(STAMPS)/scan_chains flow/detail_place.tcl FORCE
	$(stamp)
$(BUILD)/3_3_detail_place.odb: $(STAMPS)/detail_place | $(BUILD)/3_2_scan_chains.odb
	$(call run_stage,3_3_detail_place,detail_place)

place: $(BUILD)/3_3_detail_place.odb

# Placement reports
congestion: $(BUILD)/3_3_detail_place.odb
	$(call run_stage,congestion,congestion)

picture: export QT_QPA_PLATFORM := offscreen
picture: $(BUILD)/3_3_detail_place.odb
	$(call run_stage,picture,picture)

# Floorplan and scan targets on the placed database with its clock tree and
# repairs, which is what routing starts from, and the check's own failing
# case, which must fail on each of the eight targets that it breaks
PLACED := $(BUILD)/4_2_shift_hold.odb
check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/tests
	CHECK_DB=$(PLACED) BAD_DB=$(BUILD)/tests/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	@if CHECK_DB=$(BUILD)/tests/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl >$(BUILD)/tests/bad_floorplan.log 2>&1; then \
	  echo "check-floorplan: the bad floorplan passed"; exit 1; fi
	@grep "^FAIL" $(BUILD)/tests/bad_floorplan.log
	@for item in utilization aspect macros keepouts pins scan layers rails; do \
	  grep -q "^FAIL $$item:" $(BUILD)/tests/bad_floorplan.log || { echo "check-floorplan: $$item was not caught"; exit 1; }; done
	@echo "check-floorplan: the bad floorplan failed on every broken target"

# The same targets on the final database
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/6_final.odb
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off of constraints and taps on the placed database
early: $(BUILD)/3_3_detail_place.odb
	signoff run signoff/eldorado_bac.toml --early $(BUILD)/3_3_detail_place.odb

include flow/backend.mk
include flow/handoff.mk
include flow/grade_100.mk
include flow/compact.mk

# Continuous integration: RTL checks, the flow through the clock tree,
# the early sign-off run and the project's own checks
.PHONY: ci own-checks
ci:
	signoff run signoff/eldorado_bac.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory own-checks
	@echo "ci: 7 passed, 0 failed"

own-checks: $(BUILD)/3_3_detail_place.odb
	tests/fourstate.sh
	tests/gate_activity.sh
	tests/blend_range.sh
	tests/scan_shift.sh $(BUILD)/3_3_detail_place.odb

# Every stage from a clean checkout, then side by side the whole sign-off
# runs of the base, of the 82 MHz database and of the 100 MHz database,
# which record their figures in runs/signoff.csv, and the project's own
# checks on the final databases: the floorplan targets, the scan shift
# through every chain and the scan capture timing.
# The base is built first, one stage at a time, then the 82 MHz and
# 100 MHz rounds side by side, and then each run takes SIGNOFF_JOBS of the
# 15 cores. -k lets each go on when another fails. The compact derivative
# is not signed off and builds on its own (make compact-all).
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-base own-final release
signoff:
	$(MAKE) --no-print-directory $(BUILD)/6_final.gds $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef
	$(MAKE) --no-print-directory -j 2 $(ECO)/eldorado_bac_82.gds $(GRADE)/eldorado_bac_100.gds
	$(MAKE) --no-print-directory -k -j 4 signoff-base signoff-eco signoff-100 own-final

# The derivative from its floorplan to its whole run and own checks
.PHONY: compact-all
compact-all:
	$(MAKE) --no-print-directory $(COMPACT)/6_final.gds
	$(MAKE) --no-print-directory -k -j 2 compact-signoff compact-own-final

signoff-base: $(BUILD)/6_final.gds
	signoff run signoff/eldorado_bac.toml --record --out build/signoff_full -j $(SIGNOFF_JOBS)

own-final: $(BUILD)/6_final.odb $(ECO_DB) $(GRADE_DB) $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef
	$(MAKE) --no-print-directory check-floorplan-final
	tests/fourstate.sh
	tests/row_period_saturation.sh
	tests/gate_activity.sh
	tests/blend_range.sh
	tests/scan_shift.sh $(BUILD)/6_final.odb
	tests/scan_shift.sh $(ECO_DB)
	tests/scan_shift.sh $(GRADE_DB)
	$(MAKE) --no-print-directory capture-timing

# Scan capture timing with both clocks on one tester waveform: the base
# on sign-off's parasitics, the 82 MHz and 100 MHz databases on their last
# round's own extraction
.PHONY: capture-timing
capture-timing: $(BUILD)/6_final.odb $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef $(ECO_DB) $(GRADE_DB)
	@mkdir -p build/capture
	CAPTURE_DB=$(BUILD)/6_final.odb CAPTURE_PARASITICS=$(ECO)/base_signoff/parasitics CAPTURE_REPORT=build/capture/base.rpt \
	  $(OPENROAD) scripts/capture_timing.tcl
	CAPTURE_DB=$(ECO_DB) CAPTURE_PARASITICS=$(ECO_LAST:.odb=_parasitics) CAPTURE_REPORT=build/capture/eco.rpt \
	  $(OPENROAD) scripts/capture_timing.tcl
	CAPTURE_DB=$(GRADE_DB) CAPTURE_PARASITICS=$(GRADE_LAST:.odb=_parasitics) CAPTURE_REPORT=build/capture/grade_100.rpt \
	  $(OPENROAD) scripts/capture_timing.tcl

# Release runs of the three signed-off revisions, side by side, once
# runs/signoff.csv holds the figures that make signoff recorded: every
# check with the release bars, nothing open, and the figures held to the
# record. The compact derivative has a release run of its own
# (make release-compact), which joins this target once it is signed off.
release: $(BUILD)/6_final.gds $(ECO)/eldorado_bac_82.gds $(ECO)/eldorado_bac_82.sdc $(GRADE)/eldorado_bac_100.gds \
  $(GRADE)/eldorado_bac_100.sdc
	signoff run signoff/eldorado_bac.toml --release --out build/release_base -j $(SIGNOFF_JOBS) & base=$$!; \
	  signoff run signoff/eldorado_bac_eco.toml --release --out build/release_eco -j $(SIGNOFF_JOBS) & eco=$$!; \
	  signoff run signoff/eldorado_bac_100.toml --release --out build/release_100 -j $(SIGNOFF_JOBS) & grade=$$!; \
	  base_code=0; wait $$base || base_code=$$?; eco_code=0; wait $$eco || eco_code=$$?; grade_code=0; wait $$grade || grade_code=$$?; \
	  echo "release: base exit $$base_code, 82 MHz exit $$eco_code, 100 MHz exit $$grade_code"; \
	  test $$base_code -eq 0 -a $$eco_code -eq 0 -a $$grade_code -eq 0

.PHONY: release-compact
release-compact: $(COMPACT)/6_final.gds
	signoff run signoff/eldorado_bac_compact.toml --release --out build/release_compact -j $(SIGNOFF_JOBS)
