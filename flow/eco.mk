# ECOS ON THE ROUTED PARTITION
# Included by the Makefile after the back end. The stages are timed in the func mode, which is set
# only in their own recipes, so that the flow's stamps and their SIGNOFF_MODE stay as they are.
# 7_eco swaps threshold voltages without touching a wire. 8_eco then mends, with an incremental
# route, what no swap can: slew drivers that are already SLVT, port buffers and the weight store's
# clock (r23). The top reads the views of 8_eco.

.PHONY: scorer-eco scorer-eco-views

ECO_DIR := $(BUILD)/efex_scorer
ECO_OUTPUTS := $(foreach suffix,.odb .def .v .gds .rpt _ss.spef _tt.spef _ff.spef,$(ECO_DIR)/7_eco$(suffix))
ECO_VIEWS := $(ECO_DIR)/7_eco_efex_scorer.lef \
  $(foreach corner,ss tt ff,$(ECO_DIR)/7_eco_efex_scorer_$(corner).lib $(ECO_DIR)/7_eco_efex_scorer_$(corner).latency)
ECO_INPUTS := $(ECO_DIR)/6_final.odb $(foreach corner,ss tt ff,$(ECO_DIR)/6_final_$(corner).spef) \
  $(SDC_efex_scorer) flow/scripts/eco.tcl flow/scripts/common.tcl flow/scripts/backend.tcl \
  flow/platform.tcl flow/levels/efex_scorer.tcl
ECO_RUN = LEVEL=efex_scorer SDC_FILE=$(SDC_efex_scorer) SIGNOFF_MODE=func

# The log stays beside the outputs, since logs/runtime.txt belongs to the flow's own stages.
define run_eco
@echo "efex_scorer $(1)"
@start=$$(date +%s); \
  $(ECO_RUN) $(2) $(OPENROAD) flow/scripts/eco.tcl > $(ECO_DIR)/$(1).log 2>&1 \
  || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s"
endef


# Each ECO stage is redone when the content of its inputs changes, not their dates: its stamp
# (flow/scripts/stamp.sh) is rewritten only on a change of content.
$(ECO_DIR)/7_eco.stamp: $(ECO_DIR)/6_final.odb $(foreach corner,ss tt ff,$(ECO_DIR)/6_final_$(corner).spef) FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

$(ECO_OUTPUTS) &: $(ECO_DIR)/7_eco.stamp
	$(call run_eco,7_eco,)

# One session a corner, each with only its own Liberty loaded.
$(ECO_VIEWS) &: $(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco_ss.spef $(ECO_DIR)/7_eco_tt.spef $(ECO_DIR)/7_eco_ff.spef
	$(call run_eco,7_eco_views_ss,CORNER=ss)
	$(call run_eco,7_eco_views_tt,CORNER=tt)
	$(call run_eco,7_eco_views_ff,CORNER=ff)

# REROUTING ECO
ROUTE_ECO_OUTPUTS := $(foreach suffix,.odb .def .v .gds,$(ECO_DIR)/8_eco$(suffix))
ROUTE_ECO_VIEWS := $(ECO_DIR)/8_eco_efex_scorer.lef \
  $(foreach corner,ss tt ff,$(ECO_DIR)/8_eco_$(corner).spef $(ECO_DIR)/8_eco_efex_scorer_$(corner).lib \
  $(ECO_DIR)/8_eco_efex_scorer_$(corner).latency)
ROUTE_ECO_INPUTS := $(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco_ss.spef $(SDC_efex_scorer) flow/scripts/eco_route.tcl \
  flow/scripts/common.tcl flow/scripts/backend.tcl flow/platform.tcl flow/levels/efex_scorer.tcl

define run_route_eco
@echo "efex_scorer $(1)"
@start=$$(date +%s); \
  $(ECO_RUN) $(2) $(OPENROAD) flow/scripts/eco_route.tcl > $(ECO_DIR)/$(1).log 2>&1 \
  || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s"
endef

$(ECO_DIR)/8_eco.stamp: $(ECO_OUTPUTS) FORCE
	@$(STAMP) $@ $(ROUTE_ECO_INPUTS)

$(ROUTE_ECO_OUTPUTS) &: $(ECO_DIR)/8_eco.stamp
	$(call run_route_eco,8_eco,)

$(ROUTE_ECO_VIEWS) &: $(ROUTE_ECO_OUTPUTS)
	$(call run_route_eco,8_eco_views_ss,CORNER=ss)
	$(call run_route_eco,8_eco_views_tt,CORNER=tt)
	$(call run_route_eco,8_eco_views_ff,CORNER=ff)

# Prerequisites expand as make reads them, so these follow every list above.
scorer-eco: $(ECO_OUTPUTS) $(ROUTE_ECO_OUTPUTS)

scorer-eco-views: $(ECO_VIEWS) $(ROUTE_ECO_VIEWS)

# TOP ECO
# The top's hold, slew and setup repairs on its routed database (flow/scripts/eco_top.tcl), with
# an incremental route. The top's sign-off, own checks and hand-off read its outputs.
.PHONY: top-eco
TOP_ECO_DIR := $(BUILD)/efex_top
TOP_ECO_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt,$(TOP_ECO_DIR)/7_eco$(suffix))
TOP_ECO_INPUTS := $(TOP_ECO_DIR)/6_final.odb $(SDC_efex_top) flow/scripts/eco_top.tcl flow/scripts/eco_top_repairs.tcl \
  flow/scripts/hold_repair.tcl \
  flow/scripts/eco_top_common.tcl flow/scripts/eco_top_finish.tcl flow/scripts/mend_guides.tcl \
  flow/scripts/mend_guides.py flow/scripts/common.tcl \
  flow/scripts/backend.tcl flow/platform.tcl flow/levels/efex_top.tcl

$(TOP_ECO_DIR)/7_eco.stamp: $(TOP_ECO_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_INPUTS)

$(TOP_ECO_OUTPUTS) &: $(TOP_ECO_DIR)/7_eco.stamp
	@echo "efex_top 7_eco"
	@start=$$(date +%s); \
	  LEVEL=efex_top SDC_FILE=$(SDC_efex_top) SIGNOFF_MODE=func $(OPENROAD) flow/scripts/eco_top.tcl \
	  > $(TOP_ECO_DIR)/logs/7_eco.log 2>&1 || { tail -20 $(TOP_ECO_DIR)/logs/7_eco.log; exit 1; }; \
	  echo "7_eco $$(( $$(date +%s) - start )) s" >> $(TOP_ECO_DIR)/logs/runtime.txt

top-eco: $(TOP_ECO_OUTPUTS)

# TOP ECO WITH HELD WIRES
# A second round of repairs on the first ECO's extracted parasitics (flow/scripts/eco_top_held.tcl),
# whose changed nets alone are routed again, with every other wire held: held_wires.py makes the
# unchanged nets special wiring in a DEF, eco_held_route.tcl routes the rest in a scratch
# session, held_wires.py splices their wires into the patched database, and eco_held_finish.tcl
# ends the stage as the first ECO ends. A third round (flow/scripts/eco_top_mend.tcl, 9_eco) runs
# the same way on the second's database, and a fourth, the same repairs again, on the third's
# (10_eco). The top's sign-off, own checks and hand-off read 10_eco.
.PHONY: top-eco-held top-eco-mend
HELD_COMMON := $(SDC_efex_top) flow/scripts/eco_top_repairs.tcl flow/scripts/hold_repair.tcl flow/scripts/eco_top_common.tcl \
  flow/scripts/eco_top_finish.tcl flow/scripts/eco_vt_swap.tcl flow/scripts/eco_unbuffer.tcl \
  flow/scripts/eco_held_lists.tcl flow/scripts/held_wires.py flow/scripts/eco_held_route.tcl \
  flow/scripts/eco_held_finish.tcl flow/scripts/mend_guides.tcl flow/scripts/mend_guides.py \
  flow/scripts/common.tcl flow/scripts/backend.tcl flow/platform.tcl flow/levels/efex_top.tcl

# $(1): the stage, $(2): its input stage, $(3): its repair script, $(4): non-empty if its repairs
# read sign-off's port-budget reference registers (flow/scripts/port_refs.tcl, one session a corner),
# $(5): non-empty if its routed nets get a rule check of their own (below).
# A route that leaves router markers runs once more with the nets that they name, and every net
# with a shape within HELD_RETRY_REACH um of one, freed from the held wires: on r36's third ECO
# two shorts between new and held wires stood through the router's last ten iterations, since
# the router cannot move a held wire. With the six nets at the two markers freed, a second route
# ended with none in nine iterations; with the 65 nets within 0.3 um it had 100 after four.
# With $(5), the spliced database's rerouted nets get the router's rule check with every wire
# regular (flow/scripts/eco_held_check.tcl), which sees the corner spacings to held wires that
# the held route's router does not, and the stage's report counts them as check_markers. They
# are counted, not mended: on r37's fifth ECO a route with the nets at its 49 such markers freed
# as well left 78, and three shorts, since the freed nets met other held wires; and a first
# route with the nets at 10_eco's 40 markers freed left 48 violations after six iterations of
# seven minutes in the band below the upper partitions, and was stopped (record r37).
HELD_RETRY_REACH ?= 0.0
define held_eco_recipe
	@echo "efex_top $(1)"
	@start=$$(date +%s); held=$(TOP_ECO_DIR)/$(1); logs=$(TOP_ECO_DIR)/logs/$(1); \
	  env="LEVEL=efex_top SDC_FILE=$(SDC_efex_top) SIGNOFF_MODE=func ECO_STAGE=$(1) ECO_INPUT=$(2)"; \
	  $(if $(4),for corner in slow fast; do \
	    env $$env CORNER=$$corner $(OPENROAD) flow/scripts/port_refs.tcl > $${logs}_port_refs_$$corner.log 2>&1 \
	      || { tail -20 $${logs}_port_refs_$$corner.log; exit 1; }; \
	  done;) \
	  env $$env $(OPENROAD) $(3) > $${logs}_repair.log 2>&1 || { tail -20 $${logs}_repair.log; exit 1; }; \
	  openroad -python -no_init flow/scripts/held_wires.py hold $${held}_patched.odb $${held}_changed_nets.txt \
	    $${held}_changed_cells.txt $${held}_held.def $${held}_route_list.txt > $${logs}_hold.log 2>&1 \
	    || { tail -20 $${logs}_hold.log; exit 1; }; \
	  env $$env $(OPENROAD) flow/scripts/eco_held_route.tcl > $${logs}_route.log 2>&1 \
	    || { tail -20 $${logs}_route.log; exit 1; }; \
	  rm -f $${held}_drc_first.rpt; \
	  markers=$$(awk '$$1 == "drc_markers" {print $$2}' $${held}_route.rpt); \
	  if [ "$$markers" != 0 ]; then \
	    cp $${held}_drc.rpt $${held}_drc_first.rpt; \
	    openroad -python -no_init flow/scripts/held_wires.py hold $${held}_patched.odb $${held}_changed_nets.txt \
	      $${held}_changed_cells.txt $${held}_held.def $${held}_route_list.txt $${held}_drc_first.rpt $(HELD_RETRY_REACH) \
	      > $${logs}_hold_again.log 2>&1 || { tail -20 $${logs}_hold_again.log; exit 1; }; \
	    env $$env $(OPENROAD) flow/scripts/eco_held_route.tcl > $${logs}_route_again.log 2>&1 \
	      || { tail -20 $${logs}_route_again.log; exit 1; }; \
	  fi; \
	  openroad -python -no_init flow/scripts/held_wires.py splice $${held}_patched.odb $${held}_routed_scratch.odb \
	    $${held}_route_list.txt $${held}_spliced.odb > $${logs}_splice.log 2>&1 \
	    || { tail -20 $${logs}_splice.log; exit 1; }; \
	  $(if $(5),env $$env CHECK_ODB=$${held}_spliced.odb CHECK_LIST=$${held}_route_list.txt CHECK_REPORT=$${held}_check.rpt \
	    $(OPENROAD) flow/scripts/eco_held_check.tcl > $${logs}_check.log 2>&1 || { tail -20 $${logs}_check.log; exit 1; };) \
	  env $$env $(OPENROAD) flow/scripts/eco_held_finish.tcl > $${logs}.log 2>&1 || { tail -20 $${logs}.log; exit 1; }; \
	  $(if $(5),cat $${held}_check.rpt.count >> $${held}.rpt;) \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_ECO_DIR)/logs/runtime.txt
endef

# $(1): the stage, $(2): its input stage, $(3): its own scripts. The stage's stamp holds the content
# of its input database and extraction, of every script it runs and of the settings it reads.
define held_eco_stamp
$(TOP_ECO_DIR)/$(1).stamp: $(TOP_ECO_DIR)/$(2).odb FORCE
	@$$(STAMP) $$@ $(TOP_ECO_DIR)/$(2).odb $(TOP_ECO_DIR)/$(2).spef $(HELD_COMMON) $(3) HELD_RETRY_REACH=$(HELD_RETRY_REACH)
endef

TOP_HELD_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt,$(TOP_ECO_DIR)/8_eco$(suffix))
$(eval $(call held_eco_stamp,8_eco,7_eco,flow/scripts/eco_top_held.tcl))
$(TOP_HELD_OUTPUTS) &: $(TOP_ECO_DIR)/8_eco.stamp
	$(call held_eco_recipe,8_eco,7_eco,flow/scripts/eco_top_held.tcl)

top-eco-held: $(TOP_HELD_OUTPUTS)

TOP_MEND_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt,$(TOP_ECO_DIR)/9_eco$(suffix))
MEND_SCRIPTS := flow/scripts/eco_top_mend.tcl flow/scripts/eco_mend.tcl flow/scripts/port_refs.tcl
$(eval $(call held_eco_stamp,9_eco,8_eco,$(MEND_SCRIPTS)))
$(TOP_MEND_OUTPUTS) &: $(TOP_ECO_DIR)/9_eco.stamp
	$(call held_eco_recipe,9_eco,8_eco,flow/scripts/eco_top_mend.tcl,port_refs)

top-eco-mend: $(TOP_MEND_OUTPUTS)

# A fourth round, the same repairs on the third's database (10_eco): on r36's third ECO its
# second route lengthened one held net that it had freed (net18778, 130.5 to 161.4 um), whose
# one load then read 0.374 ns of slew at sign-off; the fourth gives it an SLVT driver and two
# split buffers.
.PHONY: top-eco-mend-again top-eco-scan-stages
TOP_MEND2_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt,$(TOP_ECO_DIR)/10_eco$(suffix))
$(eval $(call held_eco_stamp,10_eco,9_eco,$(MEND_SCRIPTS)))
$(TOP_MEND2_OUTPUTS) &: $(TOP_ECO_DIR)/10_eco.stamp
	$(call held_eco_recipe,10_eco,9_eco,flow/scripts/eco_top_mend.tcl,port_refs)

top-eco-mend-again: $(TOP_MEND2_OUTPUTS)

# A fifth stage on the fourth's database (11_eco): a stage flop near the mean clock arrival on
# each chain that fails sign-off at its scan port (flow/scripts/eco_top_scan_stages.tcl), with the
# rule check of its routed nets.
TOP_STAGES_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt _scan_stages.txt,$(TOP_ECO_DIR)/11_eco$(suffix))
STAGES_SCRIPTS := flow/scripts/eco_top_scan_stages.tcl flow/scripts/eco_scan_stages.tcl flow/scripts/port_refs.tcl \
  flow/scripts/eco_held_check.tcl
$(eval $(call held_eco_stamp,11_eco,10_eco,$(STAGES_SCRIPTS)))
$(TOP_STAGES_OUTPUTS) &: $(TOP_ECO_DIR)/11_eco.stamp
	$(call held_eco_recipe,11_eco,10_eco,flow/scripts/eco_top_scan_stages.tcl,port_refs,check)

top-eco-scan-stages: $(TOP_STAGES_OUTPUTS)

# A sixth stage on the fifth's database (12_eco): flat timing of both netlists reads the paths out
# of the partitions worse than the top alone (r37: setup -0.39 ps at scan_out[38], hold -1.45 ps
# at res_score0_q[1]), so scan ports under 15 ps of setup get a scan stage and paths from a
# partition under 5 ps of hold get a hold cell of the same width in place of their first top
# buffer (flow/scripts/eco_top_flat_margins.tcl). The top's sign-off, own checks and hand-off
# read 12_eco.
.PHONY: top-eco-flat-margins
TOP_MARGINS_OUTPUTS := $(foreach suffix,.odb .def .v .gds .spef .rpt _scan_stages.txt,$(TOP_ECO_DIR)/12_eco$(suffix))
MARGINS_SCRIPTS := flow/scripts/eco_top_flat_margins.tcl flow/scripts/eco_flat_margins.tcl \
  flow/scripts/eco_scan_stages.tcl flow/scripts/eco_hold_cells.tcl flow/scripts/port_refs.tcl \
  flow/scripts/eco_held_check.tcl
$(eval $(call held_eco_stamp,12_eco,11_eco,$(MARGINS_SCRIPTS)))
$(TOP_MARGINS_OUTPUTS) &: $(TOP_ECO_DIR)/12_eco.stamp
	$(call held_eco_recipe,12_eco,11_eco,flow/scripts/eco_top_flat_margins.tcl,port_refs,check)

top-eco-flat-margins: $(TOP_MARGINS_OUTPUTS)
