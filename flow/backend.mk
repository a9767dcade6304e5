# BACK END
# Included by the Makefile after the front-end rules, whose variables and run_stage it uses.

.PHONY: scorer-final top-final scorer-views

BACKEND_COMMON = flow/scripts/common.tcl flow/scripts/backend.tcl $(FLOW_COMMON)
# The views' sessions also write the parasitics of each corner, which the partition's ECO reads.
PARTITION_VIEWS := $(BUILD)/efex_scorer/efex_scorer.lef $(BUILD)/efex_scorer/efex_scorer_ss.latency \
  $(foreach corner,ss tt ff,$(BUILD)/efex_scorer/efex_scorer_$(corner).lib $(BUILD)/efex_scorer/6_final_$(corner).spef)
# The top reads the views of the partition's last ECO (eco.mk).
VIEWS_efex_scorer :=
VIEWS_efex_top = $(ROUTE_ECO_VIEWS)

scorer-final: $(BUILD)/efex_scorer/6_final.gds scorer-views

scorer-views: $(PARTITION_VIEWS)

top-final: $(BUILD)/efex_top/6_final.gds

# CLOCK TREE
# A top placed on the placed partition's views (TOP_VIEWS=place) goes no further.
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb $$(VIEWS_$$*) FORCE
	$(if $(and $(filter efex_top,$*),$(filter place,$(TOP_VIEWS))),$(error The top's clock tree needs the \
	  routed partition's views and TOP_VIEWS is place: it serves an early run through placement))
	@$(STAMP) $@ $(BUILD)/$*/4_place.odb $(VIEWS_$*) $(SDC_$*) flow/scripts/cts.tcl flow/scripts/cts_repair.tcl flow/scripts/scan.tcl \
	  $(BACKEND_COMMON) SIGNOFF_MODE=$(SIGNOFF_MODE)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(call run_stage,5_cts,$*,$(OPENROAD) flow/scripts/cts.tcl)

# ROUTING
# The top mends its guides over the partitions with a script of its own.
ROUTE_SCRIPTS_efex_scorer :=
ROUTE_SCRIPTS_efex_top := flow/scripts/mend_guides.tcl flow/scripts/mend_guides.py

$(BUILD)/%/5_route.stamp: $(BUILD)/%/5_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*/5_cts.odb $(VIEWS_$*) $(SDC_$*) flow/scripts/route.tcl flow/scripts/route_detail.tcl \
	  $(ROUTE_SCRIPTS_$*) $(BACKEND_COMMON) SIGNOFF_MODE=$(SIGNOFF_MODE)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.stamp
	$(call run_stage,5_route,$*,$(OPENROAD) flow/scripts/route.tcl)

# FILL, FINAL CHECKS AND GDS
# The top streams the partition's own GDS into its layout.
GDS_efex_scorer :=
GDS_efex_top = $(ECO_DIR)/8_eco.gds

$(BUILD)/%/6_final.stamp: $(BUILD)/%/5_route.odb $$(GDS_$$*) FORCE
	@$(STAMP) $@ $(BUILD)/$*/5_route.odb $(GDS_$*) $(SDC_$*) flow/scripts/finish.tcl \
	  flow/scripts/picture.py $(BACKEND_COMMON) SIGNOFF_MODE=$(SIGNOFF_MODE)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds $(BUILD)/%/6_final.v &: $(BUILD)/%/6_final.stamp
	$(call run_stage,6_final,$*,$(OPENROAD) flow/scripts/finish.tcl)

# PARTITION VIEWS
# One session a corner, each with only its own Liberty loaded.
$(BUILD)/efex_scorer/views.stamp: $(BUILD)/efex_scorer/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/efex_scorer/6_final.odb $(SDC_efex_scorer) flow/scripts/views.tcl \
	  flow/scripts/common.tcl flow/platform.tcl flow/levels/efex_scorer.tcl

$(PARTITION_VIEWS) &: $(BUILD)/efex_scorer/views.stamp
	$(call run_stage,6_views_ss,efex_scorer,CORNER=ss $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,6_views_tt,efex_scorer,CORNER=tt $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,6_views_ff,efex_scorer,CORNER=ff $(OPENROAD) flow/scripts/views.tcl)
