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

# Sign-off's parasitics of the base's final database, redone when the
# database or the sign-off configuration changes in content
$(STAMPS)/base_signoff: $(STAMPS)/finish signoff/eldorado_bac.toml FORCE
	$(stamp)
$(ECO)/base_signoff/parasitics/ss_100C_1v60.spef: $(STAMPS)/base_signoff | $(BUILD)/6_final.odb
	signoff run signoff/eldorado_bac.toml --only parasitics --out $(ECO)/base_signoff -j 3

# Rounds, each a settings file of eco/ for the round scripts. Round 1
# repairs the base at the 82 MHz period on sign-off's parasitics, with the
# clock tree as it stands. A round reruns when its scripts, its settings,
# the base or the 82 MHz SDC change in content.
ECO_ROUND_TCL := eco/round.tcl eco/repair.tcl eco/changes.tcl
$(STAMPS)/eco_round_1: $(STAMPS)/finish $(ECO)/eldorado_bac_82.sdc eco/round_1.tcl $(ECO_ROUND_TCL) $(ECO_TCL) FORCE
	$(stamp)
$(ECO)/round_1/eldorado_bac_82.odb: $(STAMPS)/eco_round_1 | $(BUILD)/6_final.odb $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef
	@mkdir -p $(@D)
	@echo "eco: round 1 started"
	ECO_SETTINGS=eco/round_1.tcl $(OPENROAD) eco/round.tcl >$(@D)/round.log 2>&1 \
	  || { echo "eco: round 1 failed, see $(@D)/round.log"; tail -5 $(@D)/round.log; exit 1; }
	@grep -A20 "^eco: figures of" $(@D)/round.log

# ECO database: a copy of the last round's result, after the rounds of
# ECO_ROUNDS, in order
ECO_ROUNDS ?= 1
ECO_LAST := $(ECO)/round_$(lastword $(ECO_ROUNDS))/eldorado_bac_82.odb
$(ECO_DB): $(ECO_LAST)
	cp $< $@

# Sign-off of the ECO database against the same limits
.PHONY: signoff-eco
signoff-eco: $(ECO)/eldorado_bac_82.gds $(ECO)/eldorado_bac_82.sdc
	signoff run signoff/eldorado_bac_eco.toml --record --out build/signoff_eco -j $(SIGNOFF_JOBS)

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
HANDOFF_ECO_DB ?= $(ECO_DB)
HANDOFF_ECO_GDS ?= $(ECO)/eldorado_bac_82.gds
$(eval $(call handoff_views,eldorado_bac_82,$(HANDOFF_ECO_DB),$(HANDOFF_ECO_GDS),$(ECO)/eldorado_bac_82.sdc,flow/eldorado_bac_shift.sdc,handoff-eco))
