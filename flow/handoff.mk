# Eldorado-BAC hand-off views

HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_COMMON := flow/handoff_common.tcl

# SRAM run-time views
HANDOFF_VIEWS ?= $(BUILD)/views

# Base database, its GDS and the name of its folder
HANDOFF_BASE_NAME ?= eldorado_bac
HANDOFF_BASE_DB ?= $(BUILD)/6_final.odb
HANDOFF_BASE_GDS ?= $(BUILD)/6_final.gds

# Run a hand-off session and keep its log: folder, log name, script,
# environment
define handoff_run
	@mkdir -p $(1)/logs $(1)/work
	@echo "handoff: $(2) started"
	@start=$$(date +%s); \
	  env $(4) openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/$(3).tcl >$(1)/logs/$(2).log 2>&1 \
	    || { echo "handoff: $(2) failed, see $(1)/logs/$(2).log"; tail -5 $(1)/logs/$(2).log; exit 1; }; \
	  echo "handoff: $(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/times.txt
endef

# Views of one final database: name, database, GDS, functional SDC, shift
# SDC and the make target that builds them all
define handoff_views
$(1)_ENV := HANDOFF_DB=$(2) HANDOFF_DIR=build/handoff/$(1) HANDOFF_SRAM_LIB=$(HANDOFF_VIEWS)/$(SRAM).lib
$(1)_VIEWS := $$(addprefix build/handoff/$(1)/eldorado_bac, \
  .gds .lef .v _func.sdc _shift.sdc _ir.rpt \
  $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).spef _$$(corner).lib) \
  $$(foreach mode,func shift,$$(foreach corner,ss_100C_1v60 ff_n40C_1v95,_$$(mode)_$$(corner).timing.rpt)))

.PHONY: $(6)
$(6): $$($(1)_VIEWS)
	@echo "handoff: $$(words $$^) views in build/handoff/$(1)"

# Layout, as streamed by the flow
build/handoff/$(1)/eldorado_bac.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and netlist
build/handoff/$(1)/eldorado_bac.lef build/handoff/$(1)/eldorado_bac.v &: $(2) flow/handoff_abstract.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),abstract,handoff_abstract,$$($(1)_ENV))

# Parasitics of each corner
build/handoff/$(1)/eldorado_bac_%.spef: $(2) flow/handoff_extract.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),extract_$$*,handoff_extract,$$($(1)_ENV) HANDOFF_CORNER=$$*)

# Timing models, one corner a session, from the functional constraints
# without their driving cells
build/handoff/$(1)/work/model_func.sdc: $(4)
	@mkdir -p $$(@D)
	grep -q '^set_driving_cell' $$<
	sed '/^set_driving_cell/d' $$< >$$@

build/handoff/$(1)/eldorado_bac_%.lib: build/handoff/$(1)/eldorado_bac_%.spef build/handoff/$(1)/work/model_func.sdc \
  $(HANDOFF_VIEWS)/$(SRAM).lib flow/handoff_liberty.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),liberty_$$*,handoff_liberty,$$($(1)_ENV) HANDOFF_CORNER=$$* \
	  HANDOFF_SDC=build/handoff/$(1)/work/model_func.sdc)

# Timing reports of each mode. Each session also writes the constraints
# as the timer read them, and the slow corner's become the mode's SDC.
build/handoff/$(1)/eldorado_bac_func_%.timing.rpt build/handoff/$(1)/work/eldorado_bac_func_%.sdc: \
  build/handoff/$(1)/eldorado_bac_%.spef $(4) $(HANDOFF_VIEWS)/$(SRAM).lib flow/handoff_timing.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),timing_func_$$*,handoff_timing,$$($(1)_ENV) HANDOFF_CORNER=$$* \
	  HANDOFF_MODE=func HANDOFF_SDC=$(4))

build/handoff/$(1)/eldorado_bac_shift_%.timing.rpt build/handoff/$(1)/work/eldorado_bac_shift_%.sdc: \
  build/handoff/$(1)/eldorado_bac_%.spef $(5) $(HANDOFF_VIEWS)/$(SRAM).lib flow/handoff_timing.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),timing_shift_$$*,handoff_timing,$$($(1)_ENV) HANDOFF_CORNER=$$* \
	  HANDOFF_MODE=shift HANDOFF_SDC=$(5))

build/handoff/$(1)/eldorado_bac_%.sdc: build/handoff/$(1)/work/eldorado_bac_%_ss_100C_1v60.sdc
	cp $$< $$@

.SECONDARY: $$(foreach mode,func shift,$$(foreach corner,ss_100C_1v60 ff_n40C_1v95,build/handoff/$(1)/work/eldorado_bac_$$(mode)_$$(corner).sdc))

# Static IR drop at the slow corner
build/handoff/$(1)/eldorado_bac_ir.rpt: build/handoff/$(1)/eldorado_bac_ss_100C_1v60.spef $(4) \
  $(HANDOFF_VIEWS)/$(SRAM).lib flow/handoff_ir.tcl $(HANDOFF_COMMON)
	$$(call handoff_run,build/handoff/$(1),ir,handoff_ir,$$($(1)_ENV) HANDOFF_SDC=$(4))
endef

$(eval $(call handoff_views,$(HANDOFF_BASE_NAME),$(HANDOFF_BASE_DB),$(HANDOFF_BASE_GDS),flow/eldorado_bac.sdc,flow/eldorado_bac_shift.sdc,handoff-base))

include flow/eco_release.mk

# Views of the three revisions
.PHONY: handoff
handoff: handoff-base handoff-eco handoff-100

