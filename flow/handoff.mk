# HAND-OFF VIEWS
# Included by the Makefile after the ECO. Every view is written from the level's final database
# alone. The databases are read through content stamps and never named as prerequisites, so
# that no rule of the flow can rebuild them from here. Each session runs alone, so run this
# target without -j.

.PHONY: handoff handoff-views handoff-check handoff-check-case

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TOP_DIR ?= $(BUILD)/efex_top
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := efex_scorer efex_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func iso shift
# sign-off times setup and hold at these corners
HANDOFF_CHECK_CORNERS ?= ss tt ff
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_DB_efex_scorer := $(BUILD)/efex_scorer/8_eco.odb
HANDOFF_DB_efex_top := $(HANDOFF_TOP_DIR)/12_eco.odb
# The level settings steer the flow's stages and reach no view, so a change to them leaves the
# hand-off as it is.
HANDOFF_SCRIPTS := flow/scripts/handoff.tcl flow/scripts/handoff_liberty.tcl \
  flow/scripts/handoff_sdc.tcl flow/scripts/common.tcl flow/platform.tcl \
  $(SDC_efex_scorer) $(SDC_efex_top) upf/efex_scorer.upf upf/efex_top.upf

# A stem such as efex_top/efex_top_func_ss names its level, mode and corner.
handoff_level = $(firstword $(subst /, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_tag = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_mode = $(lastword $(filter $(HANDOFF_MODES),$(subst _, ,$(notdir $(1)))))
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v .upf \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/check/$(level)/$(mode)_$(corner).txt)))

# Each session runs with its level, database and folders in the environment.
define run_handoff
@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
@echo "handoff $(1) $(2)"
@start=$$(date +%s); \
  LEVEL=$(1) SDC_FILE=$(SDC_$(1)) OUT_DIR=$(abspath $(HANDOFF_WORK)/$(1)) \
  HANDOFF_DB=$(abspath $(HANDOFF_DB_$(1))) HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR)/$(1)) \
  HANDOFF_PARTITION=$(abspath $(HANDOFF_DIR)/efex_scorer) $(3) \
  > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/$(1)/runtime.txt
endef

handoff: handoff-views handoff-check $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/README.rst

handoff-views: $(HANDOFF_VIEWS)

# STAMPS
$(HANDOFF_WORK)/%/database.stamp: FORCE
	@test -f $(HANDOFF_DB_$*) || { echo "handoff: $(HANDOFF_DB_$*) is missing"; exit 1; }
	@$(STAMP) $@ $(HANDOFF_DB_$*)

$(HANDOFF_WORK)/scripts.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_SCRIPTS)

# LAYOUT, NETLISTS, UPF AND PARASITICS
# The top streams the partition's hand-off GDS into its own. Each view is read back whole
# (scripts/handoff_view_check.py); one that is not is removed with its session's mark, so that
# the session runs again.
handoff_layout = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v .upf $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

$(HANDOFF_WORK)/efex_scorer/layout.done: $(HANDOFF_WORK)/efex_scorer/database.stamp $(HANDOFF_WORK)/scripts.stamp
	$(call run_handoff,efex_scorer,layout,$(OPENROAD) flow/scripts/handoff.tcl)
	@touch $@

$(HANDOFF_WORK)/efex_top/layout.done: $(HANDOFF_WORK)/efex_top/database.stamp $(HANDOFF_WORK)/scripts.stamp \
    $(HANDOFF_DIR)/efex_scorer/efex_scorer.lef $(HANDOFF_DIR)/efex_scorer/efex_scorer.gds
	$(call run_handoff,efex_top,layout,$(OPENROAD) flow/scripts/handoff.tcl)
	@touch $@

$(call handoff_layout,efex_scorer): $(HANDOFF_WORK)/efex_scorer/layout.done
	@test -f $@ || { echo "handoff: the layout session left no $@"; exit 1; }
	@$(PYTHON) scripts/handoff_view_check.py $@ || { rm -f $@ $(HANDOFF_WORK)/efex_scorer/layout.done; exit 1; }

$(call handoff_layout,efex_top): $(HANDOFF_WORK)/efex_top/layout.done
	@test -f $@ || { echo "handoff: the layout session left no $@"; exit 1; }
	@$(PYTHON) scripts/handoff_view_check.py $@ || { rm -f $@ $(HANDOFF_WORK)/efex_top/layout.done; exit 1; }

# LIBERTY
# A session that runs out of disk space can exit 0 with its view cut off, so each Liberty and SDC
# view is read back whole as well, and removed if it is not.
# One session a corner. The top's model reads the partition's model at the same corner.
$(HANDOFF_DIR)/%.lib: $(HANDOFF_WORK)/$$(call handoff_level,$$*)/layout.done $(HANDOFF_WORK)/scripts.stamp \
    $$(if $$(filter efex_top,$$(call handoff_level,$$*)),$(HANDOFF_DIR)/efex_scorer/efex_scorer_$$(call handoff_corner,$$*).lib)
	$(call run_handoff,$(call handoff_level,$*),liberty_$(call handoff_corner,$*),\
	  CORNER=$(call handoff_corner,$*) SIGNOFF_MODE=func $(OPENROAD) flow/scripts/handoff_liberty.tcl)
	@$(PYTHON) scripts/handoff_view_check.py $@ || { rm -f $@; exit 1; }

# SDC
# One session a mode and corner, since each corner's port budgets count from its own register.
$(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/$$(call handoff_level,$$*)/layout.done $(HANDOFF_WORK)/scripts.stamp \
    $$(if $$(filter efex_top,$$(call handoff_level,$$*)),$(HANDOFF_DIR)/efex_scorer/efex_scorer_$$(call handoff_corner,$$*).lib)
	$(call run_handoff,$(call handoff_level,$*),sdc_$(call handoff_mode,$*)_$(call handoff_corner,$*),\
	  CORNER=$(call handoff_corner,$*) SIGNOFF_MODE=$(call handoff_mode,$*) $(OPENROAD) flow/scripts/handoff_sdc.tcl)
	@$(PYTHON) scripts/handoff_view_check.py $@ || { rm -f $@; exit 1; }

# TIMING AGAINST SIGN-OFF
# OpenSTA reads the hand-off netlist, SPEF and SDC of a level, mode and corner, and its worst setup
# and hold slack must be within 1 ps of the sign-off reports.
HANDOFF_CHECK_RUN = FLOW_HOME=$(FLOW_HOME) HANDOFF_PARTITION=$(abspath $(HANDOFF_DIR)/efex_scorer)
# The check of efex_top/func_ss reads these, and the sign-off reports where they exist.
handoff_check_inputs = $(addprefix $(HANDOFF_DIR)/$(call handoff_level,$(1))/$(call handoff_level,$(1)),.v \
    _$(call handoff_corner,$(1)).spef _$(call handoff_mode,$(1))_$(call handoff_corner,$(1)).sdc) \
  $(HANDOFF_DIR)/efex_scorer/efex_scorer_$(call handoff_corner,$(1)).lib \
  $(wildcard $(HANDOFF_SIGNOFF_DIR)/$(call handoff_level,$(1))/timing/$(call handoff_mode,$(1))/$(call handoff_tag,$(call handoff_corner,$(1)))/*.rpt)

handoff-check: $(HANDOFF_WORK)/check/summary.txt
	@cat $<

$(HANDOFF_WORK)/check/summary.txt: $(HANDOFF_CHECKS)
	@cat $^ > $@

$(HANDOFF_WORK)/check/%.txt: flow/scripts/handoff_check.tcl $$(call handoff_check_inputs,$$*)
	@mkdir -p $(dir $@)
	@$(HANDOFF_CHECK_RUN) LEVEL=$(call handoff_level,$*) CORNER=$(call handoff_corner,$*) SIGNOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR)/$(call handoff_level,$*)) SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_DIR)/$(call handoff_level,$*)/timing \
	  HANDOFF_REPORT=$(abspath $@) sta -no_init -no_splash -exit flow/scripts/handoff_check.tcl > $(HANDOFF_WORK)/check/$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/check/$*.log; exit 1; }

# The comparison must refuse an SDC whose clock period differs from sign-off's by 10 ps.
handoff-check-case: $(HANDOFF_DIR)/efex_scorer/efex_scorer_func_ss.sdc $(HANDOFF_DIR)/efex_scorer/efex_scorer.v \
    $(HANDOFF_DIR)/efex_scorer/efex_scorer_ss.spef
	@mkdir -p $(HANDOFF_WORK)/check_case
	@sed 's/^create_clock -name clk -period 941.000 /create_clock -name clk -period 951.000 /' \
	  $(HANDOFF_DIR)/efex_scorer/efex_scorer_func_ss.sdc > $(HANDOFF_WORK)/check_case/efex_scorer_func_ss.sdc
	@! cmp -s $(HANDOFF_DIR)/efex_scorer/efex_scorer_func_ss.sdc $(HANDOFF_WORK)/check_case/efex_scorer_func_ss.sdc \
	  || { echo "handoff-check-case: FAIL the period of clk was not found in the SDC"; exit 1; }
	@output=$$($(HANDOFF_CHECK_RUN) LEVEL=efex_scorer CORNER=ss SIGNOFF_MODE=func \
	  HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR)/efex_scorer) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/check_case/efex_scorer_func_ss.sdc) \
	  SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_DIR)/efex_scorer/timing HANDOFF_REPORT=$(abspath $(HANDOFF_WORK)/check_case/result.txt) \
	  sta -no_init -no_splash -exit flow/scripts/handoff_check.tcl 2>&1); \
	status=$$?; echo "$$output" | grep -v '^$$' | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "handoff-check-case: FAIL the changed period passed"; exit 1; fi; \
	echo "handoff-check-case: PASS the changed period was refused"

# MANIFEST AND README
# Each view with its size, checksum and the database that it was written from (the UPF's
# source is the project's own file)
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_VIEWS)
	@{ printf 'file\tbytes\tsha256\tsource\tsource_sha256\n'; \
	  for level in $(HANDOFF_LEVELS); do \
	    case $$level in efex_scorer) source=$(HANDOFF_DB_efex_scorer);; efex_top) source=$(HANDOFF_DB_efex_top);; esac; \
	    source_sum=$$(cut -d' ' -f1 $(HANDOFF_WORK)/$$level/database.stamp); \
	    for file in $(HANDOFF_DIR)/$$level/*; do \
	      from=$$source; from_sum=$$source_sum; \
	      if [ $${file##*.} = upf ]; then from=upf/$$level.upf; from_sum=$$(sha256sum < $$from | cut -d' ' -f1); fi; \
	      printf '%s\t%s\t%s\t%s\t%s\n' $${file#$(HANDOFF_DIR)/} $$(stat -c %s $$file) \
	        $$(sha256sum < $$file | cut -d' ' -f1) $$from $$from_sum; \
	    done; \
	  done; } > $@.new
	@mv $@.new $@

$(HANDOFF_DIR)/README.rst: $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_WORK)/check/summary.txt scripts/handoff_readme.py
	$(PYTHON) scripts/handoff_readme.py --manifest $(HANDOFF_DIR)/MANIFEST.tsv \
	  --timing $(HANDOFF_WORK)/check/summary.txt --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow upf constraints || echo ' with local changes')" \
	  --output $@
