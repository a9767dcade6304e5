# Gwydir-EFEX implementation flow

SHELL := /bin/bash
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all scorer top bumps ci-flow check-floorplan clean-flow FORCE

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
export BUILD_DIR = $(abspath $(BUILD))
OPENROAD := openroad -no_init -exit -threads 4
YOSYS := yosys -c
STAMP := flow/scripts/stamp.sh
MAC_LANES ?=
SIGNOFF_MODE ?= flow
export SIGNOFF_MODE

# INPUTS
LEVEL_SETTINGS = flow/platform.tcl flow/levels/$*.tcl
FLOW_COMMON = $(LEVEL_SETTINGS)
RTL_efex_scorer := $(sort $(wildcard rtl/lib/*.v rtl/scorer/*.v))
RTL_efex_top := $(sort $(wildcard rtl/lib/*.v rtl/scorer/*.v rtl/top/*.v))
SDC_efex_scorer ?= $(or $(SDC_FILE),constraints/efex_scorer.sdc)
SDC_efex_top ?= $(or $(SDC_FILE),constraints/efex_top.sdc)

# PARTITION VIEWS AT THE TOP
# The top is floorplanned and placed on the LEF and slow Liberty of the partition's last ECO,
# the views that sign-off reads; every later stage reads the partition's master from the top's
# database, and its finish and ECO stages write the GDS with that LEF. make builds those views
# first. Only an early run that ends at the top's placement, while no routed partition exists,
# takes the placed partition's (TOP_VIEWS=place): a run whose goals are all early ones below,
# make with no goal included. Any other goal, 'signoff' among them, takes the routed views. The
# top's clock tree stage refuses the placed views (flow/backend.mk).
EARLY_GOALS := all scorer top bumps check-floorplan ci ci-model ci-function ci-flow ci-early clean-flow \
  $(BUILD)/efex_scorer/% flow/generated/% $(foreach stage,1_% 2_% 3_% 4_%,$(BUILD)/efex_top/$(stage))
ROUTED_PARTITION := $(wildcard $(BUILD)/efex_scorer/8_eco_efex_scorer.lef)
LATER_GOALS := $(filter-out $(EARLY_GOALS),$(or $(MAKECMDGOALS),all))
TOP_VIEWS ?= $(if $(LATER_GOALS)$(ROUTED_PARTITION),final,place)
ifeq ($(TOP_VIEWS),final)
PARTITION_LEF := $(BUILD)/efex_scorer/8_eco_efex_scorer.lef
PARTITION_LIB := $(BUILD)/efex_scorer/8_eco_efex_scorer_ss.lib
else
PARTITION_LEF := $(BUILD)/efex_scorer/efex_scorer_place.lef
PARTITION_LIB := $(BUILD)/efex_scorer/efex_scorer_place_SS.lib
endif
export PARTITION_LEF_FILE = $(abspath $(PARTITION_LEF))
export PARTITION_LIB_FILE = $(abspath $(PARTITION_LIB))
ABSTRACT_efex_scorer :=
ABSTRACT_efex_top := $(PARTITION_LEF) $(PARTITION_LIB)
LEVEL_SCRIPTS_efex_scorer :=
LEVEL_SCRIPTS_efex_top := flow/scripts/floorplan_top.tcl flow/scripts/pdn_top.tcl flow/scripts/bumps.tcl

# Each stage runs with its level in LEVEL and appends its runtime to the level's log folder.
define run_stage
@mkdir -p $(BUILD)/$(2)/logs
@echo "$(2) $(1)"
@start=$$(date +%s); \
  LEVEL=$(2) SDC_FILE=$(SDC_$(2)) MAC_LANES=$(MAC_LANES) $(3) > $(BUILD)/$(2)/logs/$(1).log 2>&1 \
  || { tail -20 $(BUILD)/$(2)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(2)/logs/runtime.txt
endef

all: scorer top

scorer: $(BUILD)/efex_scorer/4_place.odb $(BUILD)/efex_scorer/4_place.png $(BUILD)/efex_scorer/efex_scorer_place.lef

top: $(BUILD)/efex_top/4_place.odb $(BUILD)/efex_top/4_place.png flow/generated/efex_top_bumps.toml

# LIBRARIES
# Yosys and ABC read unzipped run-time copies of the platform's Liberty.
$(BUILD)/lib/.done:
	@mkdir -p $(BUILD)/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib.gz; do \
	  gunzip -c $$file > $(BUILD)/lib/$$(basename $$file .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib $(BUILD)/lib/
	touch $@

# SYNTHESIS
$(BUILD)/%/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_$*) flow/scripts/synth.tcl $(LEVEL_SETTINGS) MAC_LANES=$(MAC_LANES)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp | $(BUILD)/lib/.done
	$(call run_stage,1_synth,$*,$(YOSYS) flow/scripts/synth.tcl)

# FLOORPLAN
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $$(ABSTRACT_$$*) FORCE
	@$(STAMP) $@ $(BUILD)/$*/1_synth.v $(ABSTRACT_$*) $(SDC_$*) flow/scripts/floorplan.tcl \
	  flow/scripts/common.tcl $(LEVEL_SCRIPTS_$*) $(LEVEL_SETTINGS) SIGNOFF_MODE=$(SIGNOFF_MODE)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call run_stage,2_floorplan,$*,$(OPENROAD) flow/scripts/floorplan.tcl)

# POWER GRID
$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/common.tcl \
	  $(LEVEL_SCRIPTS_$*) $(LEVEL_SETTINGS)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run_stage,3_pdn,$*,$(OPENROAD) flow/scripts/pdn.tcl)

# PLACEMENT
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*/3_pdn.odb $(ABSTRACT_$*) $(SDC_$*) flow/scripts/place.tcl flow/scripts/scan.tcl \
	  flow/scripts/common.tcl $(LEVEL_SETTINGS) SIGNOFF_MODE=$(SIGNOFF_MODE)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call run_stage,4_place,$*,$(OPENROAD) flow/scripts/place.tcl)

$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.odb flow/scripts/picture.py
	cd $(BUILD)/$* && klayout -zz -r $(CURDIR)/flow/scripts/picture.py \
	  -rd layout_file=4_place.def -rd image=4_place.png -rd lefs="$(FLOW_HOME)/platforms/asap7/lef" \
	  -rd extra_lefs="$(if $(filter efex_top,$*),$(PARTITION_LEF_FILE))" \
	  > logs/4_place_picture.log 2>&1

# EARLY PARTITION VIEWS
# The placed partition as an abstract LEF and a slow-corner timing model, for an early top run.
$(BUILD)/efex_scorer/efex_scorer_place.lef $(BUILD)/efex_scorer/efex_scorer_place_SS.lib &: \
    $(BUILD)/efex_scorer/4_place.odb flow/scripts/abstract.tcl
	$(call run_stage,4_abstract,efex_scorer,$(OPENROAD) flow/scripts/abstract.tcl)

# BUMPS
# The sign-off configuration reads the bumps as power sources from this generated file.
bumps: flow/generated/efex_top_bumps.toml

flow/generated/efex_top_bumps.toml: $(BUILD)/efex_top/3_pdn.odb flow/scripts/bumps.tcl flow/levels/efex_top.tcl
	@mkdir -p $(dir $@)
	LEVEL=efex_top BUMP_FILE=$(CURDIR)/$@ $(OPENROAD) flow/scripts/bumps.tcl > $(BUILD)/efex_top/logs/3_bumps.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/$(or $(LEVEL),efex_scorer)/4_place.odb
	LEVEL=$(or $(LEVEL),efex_scorer) $(OPENROAD) scripts/check_floorplan.tcl

# The partition through placement, with every constraint matched and every endpoint timed.
ci-flow: export STRICT_SDC = 1
ci-flow:
	$(MAKE) $(BUILD)/efex_scorer/4_place.odb
	$(MAKE) check-floorplan LEVEL=efex_scorer

clean-flow:
	rm -rf $(BUILD)/efex_scorer $(BUILD)/efex_top

include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
include flow/handoff.mk
include flow/ci.mk
include flow/trials.mk
