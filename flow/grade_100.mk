# Eldorado-BAC 100 MHz speed grade
#
# A third revision made from the released base as the 82 MHz one is: rounds
# of eco/ scripts on the base's final database and sign-off's parasitics
# of it, at a pixel period of 10.000 ns. The 82 MHz rules are left as they
# are, so that revision rebuilds unchanged.

GRADE := build/eco100
GRADE_DB ?= $(GRADE)/eldorado_bac_100.odb

.PHONY: grade-sdc grade-gds grade-timing signoff-100

# Functional constraints at 100 MHz, a patched copy of the base's. A bound
# of the base's pixel period that the patch missed stops the build.
$(GRADE)/eldorado_bac_100.sdc: $(ECO_BASE_SDC) eco/eldorado_bac_100_sdc.patch
	@mkdir -p $(@D)
	cp $< $@.new
	patch --no-backup-if-mismatch --silent $@.new eco/eldorado_bac_100_sdc.patch
	@if grep -n '12\.658' $@.new; then echo "grade: the base's pixel period is left in $@"; rm $@.new; exit 1; fi
	@added=$$(awk '/^@@/ { hunk = 1; next } hunk && /^\+/ { n++ } hunk && /^-/ { n-- } END { print n + 0 }' eco/eldorado_bac_100_sdc.patch); \
	  grown=$$(( $$(wc -l <$@.new) - $$(wc -l <$<) )); \
	  if [ "$$added" -ne "$$grown" ]; then \
	    echo "grade: the patch adds $$added lines but $@ grew by $$grown: a hunk's line count is wrong"; rm $@.new; exit 1; fi
	mv $@.new $@
	@echo "grade: $@ has a pixel period of $$(awk '/-name pix_clk/ { print $$5 }' $@) ns"

grade-sdc: $(GRADE)/eldorado_bac_100.sdc

# Rounds, each a settings file eco/round_100_N.tcl for eco/grade_round.tcl.
# Round 1 repairs the base on sign-off's parasitics, round 2 round 1's
# result on its own extraction. A round reruns when its scripts, its
# settings, its input or the 100 MHz SDC change in content.
GRADE_ROUNDS ?= 1 2
GRADE_LAST := $(GRADE)/round_$(lastword $(GRADE_ROUNDS))/eldorado_bac_100.odb
GRADE_ROUND_TCL := eco/grade_round.tcl eco/grade_repair.tcl eco/changes.tcl

$(STAMPS)/grade_round_1: $(STAMPS)/finish $(GRADE)/eldorado_bac_100.sdc eco/round_100_1.tcl $(GRADE_ROUND_TCL) $(ECO_TCL) FORCE
	$(stamp)
$(STAMPS)/grade_round_2: $(STAMPS)/grade_round_1 eco/round_100_2.tcl FORCE
	$(stamp)

# One round: its number and the database that it starts from
define grade_round
$(GRADE)/round_$(1)/eldorado_bac_100.odb: $(STAMPS)/grade_round_$(1) | $(2)
	@mkdir -p $$(@D)
	@echo "grade: round $(1) started"
	ECO_SETTINGS=eco/round_100_$(1).tcl $$(OPENROAD) eco/grade_round.tcl >$$(@D)/round.log 2>&1 \
	  || { echo "grade: round $(1) failed, see $$(@D)/round.log"; tail -5 $$(@D)/round.log; exit 1; }
	@grep -A20 "^eco: figures of" $$(@D)/round.log
endef
$(eval $(call grade_round,1,$(BUILD)/6_final.odb $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef))
$(eval $(call grade_round,2,$(GRADE)/round_1/eldorado_bac_100.odb))

# Grade database: a copy of the last round's result
$(GRADE_DB): $(GRADE_LAST)
	cp $< $@

# Timing of the base at the grade's period on sign-off's parasitics, with
# the base's SDC at 10.000 ns alone and with the grade's SDC, and of the
# grade database on the last round's own extraction (slow and fast corners
# only), as eco/grade_timing.tcl reports it
$(GRADE)/timing/base_period_only.sdc: $(ECO_BASE_SDC)
	@mkdir -p $(@D)
	sed 's/12\.658/10.000/g' $< >$@

GRADE_TIMING = $(OPENROAD) eco/grade_timing.tcl >$(GRADE)/timing/$(1).log 2>&1 \
  || { echo "grade: timing of $(1) failed, see $(GRADE)/timing/$(1).log"; exit 1; }

grade-timing: $(BUILD)/6_final.odb $(ECO)/base_signoff/parasitics/ss_100C_1v60.spef $(GRADE)/eldorado_bac_100.sdc \
  $(GRADE)/timing/base_period_only.sdc $(GRADE_DB)
	GRADE_DB=$(BUILD)/6_final.odb GRADE_SDC=$(GRADE)/timing/base_period_only.sdc GRADE_PARASITICS=$(ECO)/base_signoff/parasitics \
	  GRADE_REPORT=$(GRADE)/timing/base_period_only.rpt $(call GRADE_TIMING,base_period_only)
	GRADE_DB=$(BUILD)/6_final.odb GRADE_SDC=$(GRADE)/eldorado_bac_100.sdc GRADE_PARASITICS=$(ECO)/base_signoff/parasitics \
	  GRADE_REPORT=$(GRADE)/timing/base.rpt $(call GRADE_TIMING,base)
	GRADE_DB=$(GRADE_DB) GRADE_SDC=$(GRADE)/eldorado_bac_100.sdc GRADE_PARASITICS=$(GRADE_LAST:.odb=_parasitics) \
	  GRADE_CORNERS="slow ss_100C_1v60 fast ff_n40C_1v95" \
	  GRADE_REPORT=$(GRADE)/timing/grade.rpt $(call GRADE_TIMING,grade)
	@grep -H "^setup slow\|^hold\|^electrical" $(GRADE)/timing/base_period_only.rpt $(GRADE)/timing/base.rpt $(GRADE)/timing/grade.rpt

# Sign-off of the grade database against the same limits
signoff-100: $(GRADE)/eldorado_bac_100.gds $(GRADE)/eldorado_bac_100.sdc
	signoff run signoff/eldorado_bac_100.toml --record --out build/signoff_100 -j $(SIGNOFF_JOBS)

# DEF and GDS, streamed as the base's, with the technology file beside the
# DEF
$(GRADE)/eldorado_bac_100.def: $(GRADE_DB) flow/handoff_def.tcl
	$(call handoff_run,$(GRADE),def,handoff_def,HANDOFF_DB=$(GRADE_DB) HANDOFF_DEF=$@)

$(GRADE)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(HANDOFF_VIEWS)/$(SRAM).lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(GRADE) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(HANDOFF_VIEWS)/$(SRAM).lef

$(GRADE)/eldorado_bac_100.gds: $(GRADE)/eldorado_bac_100.def $(GRADE)/klayout.lyt flow/stream.py
	@echo "grade: streaming $@"
	$(PYTHON_EXE) flow/stream.py $(GRADE)/klayout.lyt $< $@ $(KIT_GDS) $(SRAM_GDS) >$(GRADE)/logs/gds.log 2>&1 \
	  || { echo "grade: streaming failed, see $(GRADE)/logs/gds.log"; tail -5 $(GRADE)/logs/gds.log; exit 1; }

grade-gds: $(GRADE)/eldorado_bac_100.gds

# Hand-off views of the grade database
$(eval $(call handoff_views,eldorado_bac_100,$(GRADE_DB),$(GRADE)/eldorado_bac_100.gds,$(GRADE)/eldorado_bac_100.sdc,flow/eldorado_bac_shift.sdc,handoff-100))
