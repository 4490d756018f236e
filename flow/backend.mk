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

# Repair on the extracted routed database, and route what changed. Not in
# the path to the final database: on the routed database of 00:10 its
# detailed route stopped twice on pins without access points and then
# stayed above 42,000 violations (runs/routed_repair.rst).
$(STAMPS)/eco: $(STAMPS)/detail_route flow/eco.tcl flow/extract.tcl flow/extract_spef.tcl flow/gaps.tcl flow/route_edits.tcl flow/route_retry.tcl FORCE
	$(stamp)
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco $(BUILD)/5_2_detail_route.odb
	$(call run_stage,5_3_eco,eco)

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

# Fill, final database, DEF, netlist and parasitics
$(STAMPS)/finish: $(STAMPS)/detail_route flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(STAMPS)/finish $(BUILD)/5_2_detail_route.odb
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
