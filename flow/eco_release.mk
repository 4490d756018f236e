# Eldorado-BAC 82 MHz release

ECO := build/eco
ECO_DB ?= $(ECO)/eldorado_bac_82.odb
ECO_BASE_SDC ?= flow/eldorado_bac.sdc

.PHONY: eco-sdc eco-gds

# Functional constraints at 82 MHz, a patched copy of the base's. A bound
# of the base's pixel period that the patch missed stops the build.
$(ECO)/eldorado_bac_82.sdc: $(ECO_BASE_SDC) eco/eldorado_bac_82_sdc.patch
	@mkdir -p $(@D)
	cp $< $@.new
	patch --no-backup-if-mismatch --silent $@.new eco/eldorado_bac_82_sdc.patch
	@if grep -n '12\.658' $@.new; then echo "eco: the base's pixel period is left in $@"; rm $@.new; exit 1; fi
	mv $@.new $@
	@echo "eco: $@ has a pixel period of $$(awk '/-name pix_clk/ { print $$5 }' $@) ns"

eco-sdc: $(ECO)/eldorado_bac_82.sdc

# ECO database. The base's final database meets the 82 MHz constraints at
# every corner, so it is taken as it stands and no round is run
# (runs/eco_82.rst). A round would run flow/eco.tcl on this copy with
# ECO_SDC set to the 82 MHz constraints.
$(ECO_DB): $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# Sign-off of the ECO database against the same limits
.PHONY: signoff-eco
signoff-eco: $(ECO)/eldorado_bac_82.gds $(ECO)/eldorado_bac_82.sdc
	signoff run signoff/eldorado_bac_eco.toml --record --out build/signoff_eco -j 8

# DEF and GDS of the ECO database, streamed as the base's. KLayout finds
# the LEFs that the technology file names relative to the DEF's folder,
# so that file is written beside the DEF.
$(ECO)/eldorado_bac_82.def: $(ECO_DB) flow/handoff_def.tcl
	$(call handoff_run,$(ECO),def,handoff_def,HANDOFF_DB=$(ECO_DB) HANDOFF_DEF=$@)

$(ECO)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(HANDOFF_VIEWS)/$(SRAM).lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(ECO) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(HANDOFF_VIEWS)/$(SRAM).lef

$(ECO)/eldorado_bac_82.gds: $(ECO)/eldorado_bac_82.def $(ECO)/klayout.lyt flow/stream.py
	@echo "eco: streaming $@"
	$(PYTHON_EXE) flow/stream.py $(ECO)/klayout.lyt $< $@ $(KIT_GDS) $(SRAM_GDS) >$(ECO)/logs/gds.log 2>&1 \
	  || { echo "eco: streaming failed, see $(ECO)/logs/gds.log"; tail -5 $(ECO)/logs/gds.log; exit 1; }

eco-gds: $(ECO)/eldorado_bac_82.gds

# Hand-off views of the ECO database
$(eval $(call handoff_views,eldorado_bac_82,$(ECO_DB),$(ECO)/eldorado_bac_82.gds,$(ECO)/eldorado_bac_82.sdc,flow/eldorado_bac_shift.sdc,handoff-eco))
