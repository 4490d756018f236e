# Eldorado-BAC compact derivative

COMPACT := build/compact
COMPACT_STAMPS := $(COMPACT)/stamps
COMPACT_LOGS := $(COMPACT)/logs
COMPACT_THREADS := 6
COMPACT_OPENROAD := openroad -no_init -exit -threads $(COMPACT_THREADS)
COMPACT_TOML := signoff/eldorado_bac_compact.toml

.PHONY: compact compact-place compact-cts compact-route compact-final compact-gds compact-congestion \
  compact-picture compact-final-picture compact-check-floorplan compact-check-floorplan-final compact-clock-spread \
  compact-signoff compact-release compact-own-final compact-capture-timing

# Run a stage of the derivative: $(1) the stage, $(2) its script, $(3) the
# database that it opens in place of the base's input, if any
define compact_stage
	@mkdir -p $(COMPACT_LOGS)
	@echo "compact $(1): started"
	@start=$$(date +%s); \
	  COMPACT_STAGE=$(2) $(if $(3),COMPACT_INPUT=$(3)) $(COMPACT_OPENROAD) flow/compact/stage.tcl >$(COMPACT_LOGS)/$(1).log 2>&1 \
	    || { echo "compact $(1): failed, see $(COMPACT_LOGS)/$(1).log"; tail -5 $(COMPACT_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt
endef

define compact_stamp
	@mkdir -p $(COMPACT_STAMPS)
	@next=$@.next.$$$$; sha256sum $(filter-out FORCE,$^) >$$next; \
	  if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "stamp: compact $(@F) changed"; fi
endef

# The base's netlist and SRAM views
$(COMPACT_STAMPS)/synth: $(STAMPS)/synth flow/compact/stage.tcl flow/common.tcl FORCE
	$(compact_stamp)
$(COMPACT)/1_synth.v: $(COMPACT_STAMPS)/synth | $(BUILD)/1_synth.v $(BUILD)/views/$(SRAM).lib
	cp $(BUILD)/1_synth.v $@
	ln -sfn ../flow/views $(COMPACT)/views

# Floorplan, pins, grid, taps and scan flops
$(COMPACT_STAMPS)/floorplan: $(COMPACT_STAMPS)/synth flow/compact/floorplan.tcl FORCE
	$(compact_stamp)
$(COMPACT)/2_1_floorplan.odb: $(COMPACT_STAMPS)/floorplan | $(COMPACT)/1_synth.v
	$(call compact_stage,2_1_floorplan,flow/compact/floorplan.tcl)

$(COMPACT_STAMPS)/pins: $(COMPACT_STAMPS)/floorplan flow/compact/pins.tcl FORCE
	$(compact_stamp)
$(COMPACT)/2_2_pins.odb: $(COMPACT_STAMPS)/pins | $(COMPACT)/2_1_floorplan.odb
	$(call compact_stage,2_2_pins,flow/compact/pins.tcl)

$(COMPACT_STAMPS)/grid: $(COMPACT_STAMPS)/pins flow/grid.tcl FORCE
	$(compact_stamp)
$(COMPACT)/2_3_grid.odb: $(COMPACT_STAMPS)/grid | $(COMPACT)/2_2_pins.odb
	$(call compact_stage,2_3_grid,flow/grid.tcl)

$(COMPACT_STAMPS)/taps: $(COMPACT_STAMPS)/grid flow/taps.tcl FORCE
	$(compact_stamp)
$(COMPACT)/2_4_taps.odb: $(COMPACT_STAMPS)/taps | $(COMPACT)/2_3_grid.odb
	$(call compact_stage,2_4_taps,flow/taps.tcl)

$(COMPACT_STAMPS)/scan: $(COMPACT_STAMPS)/taps flow/scan.tcl FORCE
	$(compact_stamp)
$(COMPACT)/2_5_scan.odb: $(COMPACT_STAMPS)/scan | $(COMPACT)/2_4_taps.odb
	$(call compact_stage,2_5_scan,flow/scan.tcl)

# Placement and chains
$(COMPACT_STAMPS)/global_place: $(COMPACT_STAMPS)/scan flow/compact/global_place.tcl FORCE
	$(compact_stamp)
$(COMPACT)/3_1_global_place.odb: $(COMPACT_STAMPS)/global_place | $(COMPACT)/2_5_scan.odb
	$(call compact_stage,3_1_global_place,flow/compact/global_place.tcl)

$(COMPACT_STAMPS)/scan_chains: $(COMPACT_STAMPS)/global_place flow/scan_chains.tcl FORCE
	$(compact_stamp)
$(COMPACT)/3_2_scan_chains.odb: $(COMPACT_STAMPS)/scan_chains | $(COMPACT)/3_1_global_place.odb
	$(call compact_stage,3_2_scan_chains,flow/scan_chains.tcl)

$(COMPACT_STAMPS)/detail_place: $(COMPACT_STAMPS)/scan_chains flow/detail_place.tcl FORCE
	$(compact_stamp)
$(COMPACT)/3_3_detail_place.odb: $(COMPACT_STAMPS)/detail_place | $(COMPACT)/3_2_scan_chains.odb
	$(call compact_stage,3_3_detail_place,flow/detail_place.tcl)

compact-place: $(COMPACT)/3_3_detail_place.odb

compact-congestion: $(COMPACT)/3_3_detail_place.odb
	$(call compact_stage,congestion,flow/congestion.tcl)

compact-picture: export QT_QPA_PLATFORM := offscreen
compact-picture: $(COMPACT)/3_3_detail_place.odb
	$(call compact_stage,picture,flow/picture.tcl)

# Clock trees, shift hold and scan capture hold
$(COMPACT_STAMPS)/cts: $(COMPACT_STAMPS)/detail_place flow/compact/cts.tcl flow/compact/balance.tcl $(BACKEND_TCL) FORCE
	$(compact_stamp)
$(COMPACT)/4_1_cts.odb: $(COMPACT_STAMPS)/cts | $(COMPACT)/3_3_detail_place.odb
	$(call compact_stage,4_1_cts,flow/compact/cts.tcl)

$(COMPACT_STAMPS)/shift_hold: $(COMPACT_STAMPS)/cts flow/shift_hold.tcl flow/eldorado_bac_shift.sdc FORCE
	$(compact_stamp)
$(COMPACT)/4_2_shift_hold.odb: $(COMPACT_STAMPS)/shift_hold | $(COMPACT)/4_1_cts.odb
	$(call compact_stage,4_2_shift_hold,flow/shift_hold.tcl)

$(COMPACT_STAMPS)/capture_hold: $(COMPACT_STAMPS)/shift_hold flow/compact/capture_hold.tcl flow/eldorado_bac_capture.sdc FORCE
	$(compact_stamp)
$(COMPACT)/4_3_capture_hold.odb: $(COMPACT_STAMPS)/capture_hold | $(COMPACT)/4_2_shift_hold.odb
	@mkdir -p $(COMPACT_LOGS)
	@echo "compact 4_3_capture_hold: started"
	@start=$$(date +%s); \
	  $(COMPACT_OPENROAD) flow/compact/capture_hold.tcl >$(COMPACT_LOGS)/4_3_capture_hold.log 2>&1 \
	    || { echo "compact 4_3_capture_hold: failed, see $(COMPACT_LOGS)/4_3_capture_hold.log"; tail -5 $(COMPACT_LOGS)/4_3_capture_hold.log; exit 1; }; \
	  echo "4_3_capture_hold $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt

compact-cts: $(COMPACT)/4_3_capture_hold.odb

# Global and detailed routing
$(COMPACT_STAMPS)/global_route: $(COMPACT_STAMPS)/capture_hold flow/global_route.tcl flow/gaps.tcl FORCE
	$(compact_stamp)
$(COMPACT)/5_1_global_route.odb: $(COMPACT_STAMPS)/global_route | $(COMPACT)/4_3_capture_hold.odb
	$(call compact_stage,5_1_global_route,flow/global_route.tcl,4_3_capture_hold)

$(COMPACT_STAMPS)/detail_route: $(COMPACT_STAMPS)/global_route flow/detail_route.tcl flow/route_edits.tcl FORCE
	$(compact_stamp)
$(COMPACT)/5_2_detail_route.odb: $(COMPACT_STAMPS)/detail_route | $(COMPACT)/5_1_global_route.odb
	$(call compact_stage,5_2_detail_route,flow/detail_route.tcl)

compact-route: $(COMPACT)/5_2_detail_route.odb

# Fill, and sign-off's parasitics of the filled database
$(COMPACT_STAMPS)/fill: $(COMPACT_STAMPS)/detail_route flow/finish.tcl flow/extract.tcl FORCE
	$(compact_stamp)
$(COMPACT)/6_1_fill.odb: private export FINISH_INPUT := 5_2_detail_route
$(COMPACT)/6_1_fill.odb: private export FINISH_OUTPUT := 6_1_fill
$(COMPACT)/6_1_fill.odb: $(COMPACT_STAMPS)/fill | $(COMPACT)/5_2_detail_route.odb
	$(call compact_stage,6_1_fill,flow/finish.tcl)

$(COMPACT_STAMPS)/signoff_parasitics: $(COMPACT_STAMPS)/fill $(COMPACT_TOML) FORCE
	$(compact_stamp)
$(COMPACT)/signoff_parasitics/parasitics/ss_100C_1v60.spef: $(COMPACT_STAMPS)/signoff_parasitics | $(COMPACT)/6_1_fill.odb
	signoff run $(COMPACT_TOML) --only parasitics -D stage=6_1_fill --out $(COMPACT)/signoff_parasitics -j 3

# Two routed repair rounds with the base's scripts and the derivative's
# folders
$(COMPACT_STAMPS)/eco: $(COMPACT_STAMPS)/fill $(ECO_TCL) $(BACKEND_TCL) flow/eldorado_bac.sdc flow/eldorado_bac_shift.sdc FORCE
	$(compact_stamp)
$(COMPACT)/6_2_eco.odb: private export ECO_INPUT := $(COMPACT)/6_1_fill.odb
$(COMPACT)/6_2_eco.odb: private export ECO_PARASITICS := $(COMPACT)/signoff_parasitics/parasitics
$(COMPACT)/6_2_eco.odb: private export ECO_OUTPUT := $(COMPACT)/6_2_eco
$(COMPACT)/6_2_eco.odb: private export ECO_VIEWS := $(BUILD)/views
$(COMPACT)/6_2_eco.odb: $(COMPACT_STAMPS)/eco $(COMPACT)/signoff_parasitics/parasitics/ss_100C_1v60.spef | $(COMPACT)/6_1_fill.odb
	@mkdir -p $(COMPACT_LOGS)
	@echo "compact 6_2_eco: started"
	@start=$$(date +%s); \
	  $(COMPACT_OPENROAD) flow/eco.tcl >$(COMPACT_LOGS)/6_2_eco.log 2>&1 \
	    || { echo "compact 6_2_eco: failed, see $(COMPACT_LOGS)/6_2_eco.log"; tail -5 $(COMPACT_LOGS)/6_2_eco.log; exit 1; }; \
	  echo "6_2_eco $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt

$(COMPACT_STAMPS)/signoff_parasitics_2: $(COMPACT_STAMPS)/eco $(COMPACT_STAMPS)/signoff_parasitics $(COMPACT_TOML) FORCE
	$(compact_stamp)
$(COMPACT)/signoff_parasitics_2/parasitics/ss_100C_1v60.spef: $(COMPACT_STAMPS)/signoff_parasitics_2 | $(COMPACT)/6_2_eco.odb
	signoff run $(COMPACT_TOML) --only parasitics -D stage=6_2_eco --out $(COMPACT)/signoff_parasitics_2 -j 3

$(COMPACT_STAMPS)/eco_2: $(COMPACT_STAMPS)/eco flow/compact/eco_round_2.tcl FORCE
	$(compact_stamp)
$(COMPACT)/6_3_eco.odb: $(COMPACT_STAMPS)/eco_2 $(COMPACT)/signoff_parasitics_2/parasitics/ss_100C_1v60.spef | $(COMPACT)/6_2_eco.odb
	@mkdir -p $(COMPACT_LOGS)
	@echo "compact 6_3_eco: started"
	@start=$$(date +%s); \
	  ECO_SETTINGS=flow/compact/eco_round_2.tcl $(COMPACT_OPENROAD) flow/eco.tcl >$(COMPACT_LOGS)/6_3_eco.log 2>&1 \
	    || { echo "compact 6_3_eco: failed, see $(COMPACT_LOGS)/6_3_eco.log"; tail -5 $(COMPACT_LOGS)/6_3_eco.log; exit 1; }; \
	  echo "6_3_eco $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt

# Final database, DEF, netlist and GDS
$(COMPACT_STAMPS)/finish: $(COMPACT_STAMPS)/eco_2 flow/finish.tcl flow/extract.tcl FORCE
	$(compact_stamp)
$(COMPACT)/6_final.odb: private export FINISH_INPUT := 6_3_eco
$(COMPACT)/6_final.odb: private export FINISH_OUTPUT := 6_final
$(COMPACT)/6_final.odb: $(COMPACT_STAMPS)/finish | $(COMPACT)/6_3_eco.odb
	$(call compact_stage,6_final,flow/finish.tcl)
$(COMPACT)/6_final.def $(COMPACT)/6_final.v: $(COMPACT)/6_final.odb

compact-final: $(COMPACT)/6_final.odb

$(COMPACT)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(BUILD)/views/$(SRAM).lef | $(COMPACT)/1_synth.v
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(COMPACT) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(CURDIR)/$(BUILD)/views/$(SRAM).lef

$(COMPACT)/6_final.gds: $(COMPACT)/6_final.def $(COMPACT)/klayout.lyt flow/stream.py
	@echo "compact gds: started"
	@start=$$(date +%s); \
	  $(PYTHON_EXE) flow/stream.py $(COMPACT)/klayout.lyt $(COMPACT)/6_final.def $@ $(KIT_GDS) $(SRAM_GDS) \
	    >$(COMPACT_LOGS)/6_final_gds.log 2>&1 || { echo "compact gds: failed, see $(COMPACT_LOGS)/6_final_gds.log"; tail -5 $(COMPACT_LOGS)/6_final_gds.log; exit 1; }; \
	  echo "6_final_gds $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt

compact-gds: $(COMPACT)/6_final.gds
compact: $(COMPACT)/6_final.gds

compact-final-picture: export QT_QPA_PLATFORM := offscreen
compact-final-picture: $(COMPACT)/6_final.odb
	$(call compact_stage,final_picture,flow/final_picture.tcl)

# Floorplan and scan targets of the derivative on its placed database with
# its trees and repairs, and on its final database
compact-check-floorplan: $(COMPACT)/4_3_capture_hold.odb
	CHECK_PLAN=compact CHECK_DB=$(COMPACT)/4_3_capture_hold.odb $(OPENROAD) scripts/check_floorplan.tcl
	@mkdir -p $(COMPACT)/tests
	CHECK_DB=$(COMPACT)/4_3_capture_hold.odb BAD_DB=$(COMPACT)/tests/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	@if CHECK_PLAN=compact CHECK_DB=$(COMPACT)/tests/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl >$(COMPACT)/tests/bad_floorplan.log 2>&1; then \
	  echo "compact-check-floorplan: the bad floorplan passed"; exit 1; fi
	@grep "^FAIL" $(COMPACT)/tests/bad_floorplan.log
	@for item in utilization aspect macros keepouts pins scan layers rails; do \
	  grep -q "^FAIL $$item:" $(COMPACT)/tests/bad_floorplan.log || { echo "compact-check-floorplan: $$item was not caught"; exit 1; }; done
	@echo "compact-check-floorplan: the bad floorplan failed on every broken target"

compact-check-floorplan-final: $(COMPACT)/6_final.odb
	CHECK_PLAN=compact CHECK_DB=$(COMPACT)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Tree targets on sign-off's parasitics of the final database
compact-clock-spread: $(COMPACT)/6_final.odb $(BUILD)/signoff_parasitics/parasitics/ss_100C_1v60.spef
	signoff run $(COMPACT_TOML) --only parasitics --out $(COMPACT)/signoff_parasitics_final -j 3
	@mkdir -p build/capture
	SPREAD_DB=$(COMPACT)/6_final.odb SPREAD_PARASITICS=$(COMPACT)/signoff_parasitics_final/parasitics \
	  SPREAD_REPORT=build/capture/compact_spread.rpt $(OPENROAD) scripts/clock_spread.tcl
	@if SPREAD_DB=$(BUILD)/6_1_fill.odb SPREAD_PARASITICS=$(BUILD)/signoff_parasitics/parasitics \
	  SPREAD_REPORT=build/capture/base_spread.rpt $(OPENROAD) scripts/clock_spread.tcl >build/capture/base_spread.log 2>&1; then \
	  echo "compact-clock-spread: the base's trees passed"; exit 1; fi
	@grep -q "^FAIL pixel_spread" build/capture/base_spread.rpt && grep -q "^FAIL mean_match" build/capture/base_spread.rpt \
	  || { echo "compact-clock-spread: the base's trees were not failed on both targets"; exit 1; }
	@echo "compact-clock-spread: the base's trees fail both targets, as they must"

compact-capture-timing: $(COMPACT)/6_final.odb
	@mkdir -p build/capture
	CAPTURE_DB=$(COMPACT)/6_final.odb CAPTURE_PARASITICS=$(COMPACT)/signoff_parasitics_final/parasitics \
	  CAPTURE_REPORT=build/capture/compact.rpt $(OPENROAD) scripts/capture_timing.tcl

compact-signoff: $(COMPACT)/6_final.gds
	signoff run $(COMPACT_TOML) --record --out build/signoff_compact -j $(SIGNOFF_JOBS)

compact-own-final: $(COMPACT)/6_final.odb
	$(MAKE) --no-print-directory compact-check-floorplan-final
	tests/scan_shift.sh $(COMPACT)/6_final.odb
	$(MAKE) --no-print-directory compact-clock-spread
	$(MAKE) --no-print-directory compact-capture-timing

# Hand-off views of the derivative (make handoff-compact)
$(eval $(call handoff_views,eldorado_bac_compact,$(COMPACT)/6_final.odb,$(COMPACT)/6_final.gds,flow/eldorado_bac.sdc,flow/eldorado_bac_shift.sdc,handoff-compact))

# Timing of the derivative at the ECO revisions' periods, a report only:
# the base's SDC at 12.195 and 10.000 ns with nothing else changed, and the
# 100 MHz grade's SDC, on sign-off's parasitics of the final database
$(COMPACT)/timing/period_%.sdc: $(ECO_BASE_SDC)
	@mkdir -p $(@D)
	sed 's/12\.658/$*/g' $< >$@

compact-grade-timing: $(COMPACT)/6_final.odb $(COMPACT)/timing/period_12.195.sdc $(COMPACT)/timing/period_10.000.sdc \
  $(GRADE)/eldorado_bac_100.sdc
	@test -f $(COMPACT)/signoff_parasitics_final/parasitics/ss_100C_1v60.spef || \
	  { echo "compact-grade-timing: run make compact-clock-spread first for sign-off's parasitics"; exit 1; }
	for sdc in period_12.195 period_10.000; do \
	  GRADE_DB=$(COMPACT)/6_final.odb GRADE_SDC=$(COMPACT)/timing/$$sdc.sdc GRADE_PARASITICS=$(COMPACT)/signoff_parasitics_final/parasitics \
	    GRADE_REPORT=$(COMPACT)/timing/$$sdc.rpt $(OPENROAD) eco/grade_timing.tcl >$(COMPACT)/timing/$$sdc.log 2>&1 \
	    || { echo "compact: timing at $$sdc failed, see $(COMPACT)/timing/$$sdc.log"; exit 1; }; done
	GRADE_DB=$(COMPACT)/6_final.odb GRADE_SDC=$(GRADE)/eldorado_bac_100.sdc GRADE_PARASITICS=$(COMPACT)/signoff_parasitics_final/parasitics \
	  GRADE_REPORT=$(COMPACT)/timing/grade_100.rpt $(OPENROAD) eco/grade_timing.tcl >$(COMPACT)/timing/grade_100.log 2>&1 \
	  || { echo "compact: timing with the 100 MHz SDC failed, see $(COMPACT)/timing/grade_100.log"; exit 1; }
	@grep -H "^setup slow\|^hold\|^electrical" $(COMPACT)/timing/*.rpt
