# Eldorado-BAC clock tree, routing and final views

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
BACKEND_TCL := flow/common.tcl flow/stage_reports.tcl

.PHONY: cts route finish gds final-picture

# Clock tree
$(STAMPS)/cts: $(STAMPS)/detail_place flow/cts.tcl $(BACKEND_TCL) FORCE
	$(stamp)
$(BUILD)/4_1_cts.odb: $(STAMPS)/cts $(BUILD)/3_3_detail_place.odb
	$(call run_stage,4_1_cts,cts)

# Hold repair in the scan shift mode
$(STAMPS)/shift_hold: $(STAMPS)/cts flow/shift_hold.tcl flow/eldorado_bac_shift.sdc FORCE
	$(stamp)
$(BUILD)/4_2_shift_hold.odb: $(STAMPS)/shift_hold $(BUILD)/4_1_cts.odb
	$(call run_stage,4_2_shift_hold,shift_hold)

cts: $(BUILD)/4_2_shift_hold.odb

# Global and detailed routing
$(STAMPS)/global_route: $(STAMPS)/shift_hold flow/global_route.tcl flow/gaps.tcl FORCE
	$(stamp)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route $(BUILD)/4_2_shift_hold.odb
	$(call run_stage,5_1_global_route,global_route)

$(STAMPS)/detail_route: $(STAMPS)/global_route flow/detail_route.tcl flow/route_edits.tcl FORCE
	$(stamp)
$(BUILD)/5_2_detail_route.odb: $(STAMPS)/detail_route $(BUILD)/5_1_global_route.odb
	$(call run_stage,5_2_detail_route,detail_route)

route: $(BUILD)/5_2_detail_route.odb

# Fill the routed database
$(STAMPS)/fill: $(STAMPS)/detail_route flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/6_1_fill.odb: private export FINISH_INPUT := 5_2_detail_route
$(BUILD)/6_1_fill.odb: private export FINISH_OUTPUT := 6_1_fill
$(BUILD)/6_1_fill.odb: $(STAMPS)/fill $(BUILD)/5_2_detail_route.odb
	$(call run_stage,6_1_fill,finish)

# Parasitics of the filled database as sign-off extracts them, redone when
# the database or the sign-off configuration changes in content
$(STAMPS)/signoff_parasitics: $(STAMPS)/fill signoff/eldorado_bac.toml FORCE
	$(stamp)
$(BUILD)/signoff_parasitics/parasitics/ss_100C_1v60.spef: $(STAMPS)/signoff_parasitics | $(BUILD)/6_1_fill.odb
	signoff run signoff/eldorado_bac.toml --only parasitics -D stage=6_1_fill --out $(BUILD)/signoff_parasitics -j 3

# First repair round on the routed and filled database, with the
# parasitics that sign-off extracted from it, routing only what changed.
# It also takes registers off clock trunks and splits slow clock nets. The
# settings can be given on make's command line or in a settings file
# (ECO_SETTINGS), so the later rounds run the same scripts with their own.
ECO_INPUT ?= $(BUILD)/6_1_fill.odb
ECO_PARASITICS ?= $(BUILD)/signoff_parasitics/parasitics
ECO_TCL := flow/eco.tcl flow/eco_settings.tcl flow/eco_session.tcl flow/eco_repair.tcl flow/eco_shift.tcl \
  flow/eco_route.tcl flow/eco_figures.tcl flow/clock_repair.tcl flow/extract_spef.tcl flow/route_edits.tcl flow/route_retry.tcl
$(STAMPS)/eco: $(STAMPS)/fill $(ECO_TCL) $(BACKEND_TCL) flow/eldorado_bac.sdc flow/eldorado_bac_shift.sdc FORCE
	$(stamp)
$(BUILD)/6_2_eco.odb: private export ECO_INPUT := $(ECO_INPUT)
$(BUILD)/6_2_eco.odb: private export ECO_PARASITICS := $(ECO_PARASITICS)
$(BUILD)/6_2_eco.odb: private export ECO_OUTPUT := $(BUILD)/6_2_eco
$(BUILD)/6_2_eco.odb: $(STAMPS)/eco $(ECO_INPUT) $(ECO_PARASITICS)/ss_100C_1v60.spef
	$(call run_stage,6_2_eco,eco)

.PHONY: eco eco-2
eco: $(BUILD)/6_2_eco.odb

# Parasitics of the first round's result as sign-off extracts them
$(STAMPS)/signoff_parasitics_2: $(STAMPS)/eco $(STAMPS)/signoff_parasitics signoff/eldorado_bac.toml FORCE
	$(stamp)
$(BUILD)/signoff_parasitics_2/parasitics/ss_100C_1v60.spef: $(STAMPS)/signoff_parasitics_2 | $(BUILD)/6_2_eco.odb
	signoff run signoff/eldorado_bac.toml --only parasitics -D stage=6_2_eco --out $(BUILD)/signoff_parasitics_2 -j 3

# Second repair round on them, with the clock tree left as the first round
# left it: the first round times the clock nets and new segments that it
# edits on estimates, and this round sees their extracted wires. Its
# settings are flow/eco_round_2.tcl.
$(STAMPS)/eco_2: $(STAMPS)/eco flow/eco_round_2.tcl FORCE
	$(stamp)
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco_2 $(BUILD)/6_2_eco.odb $(BUILD)/signoff_parasitics_2/parasitics/ss_100C_1v60.spef
	@mkdir -p $(LOGS)
	@echo "6_3_eco: started"
	@start=$$(date +%s); \
	  ECO_SETTINGS=flow/eco_round_2.tcl $(OPENROAD) flow/eco.tcl >$(LOGS)/6_3_eco.log 2>&1 \
	    || { echo "6_3_eco: failed, see $(LOGS)/6_3_eco.log"; tail -5 $(LOGS)/6_3_eco.log; exit 1; }; \
	  echo "6_3_eco $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

eco-2: $(BUILD)/6_3_eco.odb

# Final database, DEF, netlist and parasitics
$(STAMPS)/finish: $(STAMPS)/eco_2 flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/6_final.odb: private export FINISH_INPUT := 6_3_eco
$(BUILD)/6_final.odb: private export FINISH_OUTPUT := 6_final
$(BUILD)/6_final.odb: $(STAMPS)/finish $(BUILD)/6_3_eco.odb
	$(call run_stage,6_final,finish)
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

finish: $(BUILD)/6_final.odb

# Stream the GDS with the kit's cell and SRAM layouts. KLayout finds the
# LEFs named in the technology file relative to the DEF's folder, so the
# file is written there.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(BUILD)/views/$(SRAM).lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(BUILD)/views/$(SRAM).lef

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt flow/stream.py
	@mkdir -p $(LOGS)
	@echo "gds: started"
	@start=$$(date +%s); \
	  $(PYTHON_EXE) flow/stream.py $(BUILD)/klayout.lyt $(BUILD)/6_final.def $@ $(KIT_GDS) $(SRAM_GDS) \
	    >$(LOGS)/6_final_gds.log 2>&1 || { echo "gds: failed, see $(LOGS)/6_final_gds.log"; tail -5 $(LOGS)/6_final_gds.log; exit 1; }; \
	  echo "6_final_gds $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

gds: $(BUILD)/6_final.gds

# Picture of the routed block
final-picture: export QT_QPA_PLATFORM := offscreen
final-picture: $(BUILD)/6_final.odb
	$(call run_stage,final_picture,final_picture)
