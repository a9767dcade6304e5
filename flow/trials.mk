# TRIALS
# Trials read a stage's database and write to a folder of their own under $(BUILD)/trials. No
# stage of the flow reads what they write, and none of their files is in a stage's stamp.
.PHONY: clock-rebalance-trial

TRIAL_DIR := $(BUILD)/trials

# The top's bare clock tree rebalanced toward the mean register arrival (flow/trials/
# clock_rebalance.tcl), then the clock tree stage's repairs on the result, at the thread counts
# that the trial ran with (two and four).
clock-rebalance-trial: $(BUILD)/efex_top/5_cts_tree.odb
	@mkdir -p $(TRIAL_DIR)/clock_rebalance/repair
	LEVEL=efex_top SIGNOFF_MODE=func SDC_FILE=$(SDC_efex_top) FLOW_THREADS=2 \
	  OUT_DIR=$(abspath $(TRIAL_DIR)/clock_rebalance) TREE_ODB=$(abspath $<) \
	  OUT_ODB=$(abspath $(TRIAL_DIR)/clock_rebalance/repair/5_cts_tree.odb) \
	  $(OPENROAD) flow/trials/clock_rebalance.tcl > $(TRIAL_DIR)/clock_rebalance/rebalance.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/clock_rebalance/rebalance.log; exit 1; }
	grep -q "CLOCK REBALANCE DONE" $(TRIAL_DIR)/clock_rebalance/rebalance.log
	LEVEL=efex_top SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(TRIAL_DIR)/clock_rebalance/repair) \
	  $(OPENROAD) flow/scripts/cts_repair.tcl > $(TRIAL_DIR)/clock_rebalance/repair.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/clock_rebalance/repair.log; exit 1; }
	grep -E "^FLOPS|setup skew$$" $(TRIAL_DIR)/clock_rebalance/rebalance.log
	cat $(TRIAL_DIR)/clock_rebalance/repair/5_cts.rpt

# The top's first global route from its clock tree stage in three forms (flow/trials/
# global_route_probe.tcl): as the route stage, with the partitions' M2 to M6 capacity taken
# away, and with M8 open to signals, which the requirements keep for power (r42). Each form's
# congestion report is summed by floorplan region (flow/trials/congestion_regions.py), and the
# nets whose guides cross each memory column of the spine are counted (flow/trials/
# bank_crossings.py).
GLOBAL_ROUTE_PROBE_FORMS := flow partitions_blocked m8_signals
.PHONY: global-route-probe
global-route-probe: $(BUILD)/efex_top/5_cts.odb
	@for form in $(GLOBAL_ROUTE_PROBE_FORMS); do \
	  dir=$(TRIAL_DIR)/global_route_probe/$$form; mkdir -p $$dir; \
	  LEVEL=efex_top SIGNOFF_MODE=flow SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(TRIAL_DIR))/global_route_probe/$$form \
	    CTS_ODB=$(abspath $<) PROBE_FORM=$$form $(OPENROAD) flow/trials/global_route_probe.tcl > $$dir/probe.log 2>&1 \
	    || { tail -20 $$dir/probe.log; exit 1; }; \
	  grep -q "GLOBAL ROUTE PROBE DONE" $$dir/probe.log || { echo "global-route-probe: $$form did not finish"; exit 1; }; \
	  echo "== $$form"; grep -A12 "Final congestion report" $$dir/probe.log; \
	  $(PYTHON) flow/trials/congestion_regions.py $$dir/congestion.rpt $$dir/probe.log || exit 1; \
	  $(PYTHON) flow/trials/bank_crossings.py $(BUILD)/efex_top/4_place.def \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef fakeram_256x128 $$dir/probe.guide || exit 1; \
	done

# The nets whose guides cross the two middle memory columns in the probe's first form, traced
# to the registers at both ends and summed by unit (flow/trials/middle_traffic.tcl and .py, r42).
.PHONY: middle-traffic-probe
middle-traffic-probe: $(BUILD)/efex_top/5_cts.odb
	@test -f $(TRIAL_DIR)/global_route_probe/flow/probe.guide || { echo "middle-traffic-probe: run make global-route-probe first"; exit 1; }
	$(PYTHON) flow/trials/bank_crossings.py $(BUILD)/efex_top/4_place.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef fakeram_256x128 \
	  $(TRIAL_DIR)/global_route_probe/flow/probe.guide $(TRIAL_DIR)/global_route_probe/middle_nets.txt 3,4
	LEVEL=efex_top SIGNOFF_MODE=flow SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(TRIAL_DIR))/global_route_probe \
	  CTS_ODB=$(abspath $<) NETS=$(abspath $(TRIAL_DIR))/global_route_probe/middle_nets.txt \
	  TRACE_OUT=$(abspath $(TRIAL_DIR))/global_route_probe/middle_trace.txt \
	  $(OPENROAD) flow/trials/middle_traffic.tcl > $(TRIAL_DIR)/global_route_probe/middle_traffic.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/global_route_probe/middle_traffic.log; exit 1; }
	$(PYTHON) flow/trials/middle_traffic.py $(TRIAL_DIR)/global_route_probe/middle_trace.txt

# The top placed and its clock tree built with the channel between the lower partitions kept
# free of cells (flow/trials/lower_channel_free.tcl), then the global route probe's first form
# on it, summed by region (r43). Placement and tree run as the flow's stages, in their own
# folder, at four threads.
# KEEPOUT_SOUTH=60 keeps only the channel's part north of y = 60 um free (r43, second form).
KEEPOUT_SOUTH ?=
LOWER_FREE_DIR := $(TRIAL_DIR)/lower_channel_free$(if $(KEEPOUT_SOUTH),_from_$(KEEPOUT_SOUTH))
.PHONY: lower-channel-free-trial
lower-channel-free-trial: $(BUILD)/efex_top/3_pdn.odb
	@mkdir -p $(LOWER_FREE_DIR)/probe
	LEVEL=efex_top SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(LOWER_FREE_DIR)) PDN_ODB=$(abspath $<) KEEPOUT_SOUTH=$(KEEPOUT_SOUTH) \
	  $(OPENROAD) flow/trials/lower_channel_free.tcl > $(LOWER_FREE_DIR)/keepout.log 2>&1 \
	  || { tail -20 $(LOWER_FREE_DIR)/keepout.log; exit 1; }
	LEVEL=efex_top SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(LOWER_FREE_DIR)) \
	  $(OPENROAD) flow/scripts/place.tcl > $(LOWER_FREE_DIR)/4_place.log 2>&1 \
	  || { tail -20 $(LOWER_FREE_DIR)/4_place.log; exit 1; }
	LEVEL=efex_top SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(LOWER_FREE_DIR)) \
	  $(OPENROAD) flow/scripts/cts.tcl > $(LOWER_FREE_DIR)/5_cts.log 2>&1 \
	  || { tail -20 $(LOWER_FREE_DIR)/5_cts.log; exit 1; }
	LEVEL=efex_top SIGNOFF_MODE=flow SDC_FILE=$(SDC_efex_top) FLOW_THREADS=4 OUT_DIR=$(abspath $(LOWER_FREE_DIR))/probe \
	  CTS_ODB=$(abspath $(LOWER_FREE_DIR))/5_cts.odb PROBE_FORM=flow $(OPENROAD) flow/trials/global_route_probe.tcl \
	  > $(LOWER_FREE_DIR)/probe/probe.log 2>&1 || { tail -20 $(LOWER_FREE_DIR)/probe/probe.log; exit 1; }
	grep -A12 "Final congestion report" $(LOWER_FREE_DIR)/probe/probe.log
	$(PYTHON) flow/trials/congestion_regions.py $(LOWER_FREE_DIR)/probe/congestion.rpt $(LOWER_FREE_DIR)/probe/probe.log
	$(PYTHON) flow/trials/bank_crossings.py $(LOWER_FREE_DIR)/4_place.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef fakeram_256x128 $(LOWER_FREE_DIR)/probe/probe.guide

# The partition's clock gates moved (r44). CLOCK_GATE_FORM picks the form:
#   leaves    each gate goes down to the leaf buffers of its subtree on the bare tree
#             (flow/trials/clock_gate_leaves.tcl), with GATE_CELL for the gates' cell
#             (default ICGx3 in the tree's flavour), then the tree stage's repairs
#   level2    the same, one level higher: onto the buffers that drive the leaf buffers
#   rebalance the leaves form, then its late leaf drivers (buffers and gates) hung earlier in
#             the tree (flow/trials/clock_gate_rebalance.tcl), then the tree stage's repairs
#   clusters  each gate split into copies for groups of at most 12 registers within 20 um on
#             the placed partition (flow/trials/clock_gate_clusters.tcl), then the tree stage
#   base      the flow's own tree stage, reported the same way
# Each form ends with its tree reported as the trial reports it (GATE, FLOPS and the skew of
# report_clock_skew at SS with placement parasitics). At four threads (two in r44 for the
# ICGx4DC, ICGx8DC and level2 forms, which change nothing in their results' figures).
CLOCK_GATE_FORM ?= leaves
GATE_CELL ?=
CLOCK_GATE_DIR := $(TRIAL_DIR)/clock_gates_$(CLOCK_GATE_FORM)$(if $(GATE_CELL),_$(GATE_CELL))
CLOCK_GATE_ENV = LEVEL=efex_scorer SDC_FILE=$(SDC_efex_scorer) MAC_LANES=$(MAC_LANES) FLOW_THREADS=4
.PHONY: clock-gate-trial
clock-gate-trial: $(BUILD)/efex_scorer/5_cts.odb
	@mkdir -p $(CLOCK_GATE_DIR)/report
ifeq ($(CLOCK_GATE_FORM),clusters)
	$(CLOCK_GATE_ENV) SIGNOFF_MODE=flow OUT_DIR=$(abspath $(CLOCK_GATE_DIR)) PLACE_ODB=$(abspath $(BUILD)/efex_scorer/4_place.odb) \
	  $(OPENROAD) flow/trials/clock_gate_clusters.tcl > $(CLOCK_GATE_DIR)/clusters.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_DIR)/clusters.log; exit 1; }
	$(CLOCK_GATE_ENV) SIGNOFF_MODE=flow OUT_DIR=$(abspath $(CLOCK_GATE_DIR)) \
	  $(OPENROAD) flow/scripts/cts.tcl > $(CLOCK_GATE_DIR)/5_cts.log 2>&1 || { tail -20 $(CLOCK_GATE_DIR)/5_cts.log; exit 1; }
else ifeq ($(CLOCK_GATE_FORM),base)
	cp $(BUILD)/efex_scorer/5_cts.odb $(BUILD)/efex_scorer/5_cts.rpt $(CLOCK_GATE_DIR)/
else
	$(CLOCK_GATE_ENV) SIGNOFF_MODE=func OUT_DIR=$(abspath $(CLOCK_GATE_DIR)) TREE_ODB=$(abspath $(BUILD)/efex_scorer/5_cts_tree.odb) \
	  OUT_ODB=$(abspath $(CLOCK_GATE_DIR))/5_cts_tree.odb $(if $(filter level2,$(CLOCK_GATE_FORM)),LEVELS=2) \
	  $(if $(GATE_CELL),GATE_CELL=$(GATE_CELL)) $(OPENROAD) flow/trials/clock_gate_leaves.tcl > $(CLOCK_GATE_DIR)/gates.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_DIR)/gates.log; exit 1; }
	grep -q "CLOCK GATE LEAVES DONE" $(CLOCK_GATE_DIR)/gates.log
ifeq ($(CLOCK_GATE_FORM),rebalance)
	mv $(CLOCK_GATE_DIR)/5_cts_tree.odb $(CLOCK_GATE_DIR)/5_cts_tree_leaves.odb
	$(CLOCK_GATE_ENV) SIGNOFF_MODE=func OUT_DIR=$(abspath $(CLOCK_GATE_DIR)) TREE_ODB=$(abspath $(CLOCK_GATE_DIR))/5_cts_tree_leaves.odb \
	  OUT_ODB=$(abspath $(CLOCK_GATE_DIR))/5_cts_tree.odb $(OPENROAD) flow/trials/clock_gate_rebalance.tcl > $(CLOCK_GATE_DIR)/rebalance.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_DIR)/rebalance.log; exit 1; }
	grep -q "CLOCK GATE REBALANCE DONE" $(CLOCK_GATE_DIR)/rebalance.log
	grep -E "^MOVE|^FLOPS|setup skew$$" $(CLOCK_GATE_DIR)/rebalance.log
endif
	$(CLOCK_GATE_ENV) OUT_DIR=$(abspath $(CLOCK_GATE_DIR)) \
	  $(OPENROAD) flow/scripts/cts_repair.tcl > $(CLOCK_GATE_DIR)/repair.log 2>&1 || { tail -20 $(CLOCK_GATE_DIR)/repair.log; exit 1; }
endif
	$(CLOCK_GATE_ENV) SIGNOFF_MODE=func OUT_DIR=$(abspath $(CLOCK_GATE_DIR))/report TREE_ODB=$(abspath $(CLOCK_GATE_DIR))/5_cts.odb \
	  REPORT_ONLY=1 $(OPENROAD) flow/trials/clock_gate_leaves.tcl > $(CLOCK_GATE_DIR)/report/report.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_DIR)/report/report.log; exit 1; }
	grep -q "CLOCK GATE LEAVES DONE (report only)" $(CLOCK_GATE_DIR)/report/report.log
	grep -E "^FLOPS|setup skew$$|^GATE" $(CLOCK_GATE_DIR)/report/report.log | head -40
	cat $(CLOCK_GATE_DIR)/5_cts.rpt

# Where each bank's write queue lies along the spine on the top's placement (r45).
.PHONY: queue-spread-probe
queue-spread-probe: $(BUILD)/efex_top/4_place.odb
	$(PYTHON) flow/trials/queue_spread.py $(BUILD)/efex_top/4_place.def

# The top's route stage with the global router's M6 adjustment at M6_ADJUSTMENT (default 0.0),
# and with CUT_BANK_M6=1 the grid's M6 straps over the banks cut away too, in its own folder from
# the tree stage, at the flow's eight threads (r46).
M6_ADJUSTMENT ?= 0.0
CUT_BANK_M6 ?=
ROUTE_M6_DIR := $(TRIAL_DIR)/route_m6_full$(if $(CUT_BANK_M6),_banks_free)
.PHONY: route-m6-full-trial
route-m6-full-trial: $(BUILD)/efex_top/5_cts.odb
	@mkdir -p $(ROUTE_M6_DIR)
	cp $< $(ROUTE_M6_DIR)/5_cts.odb
	LEVEL=efex_top SDC_FILE=$(SDC_efex_top) MAC_LANES=$(MAC_LANES) SIGNOFF_MODE=flow FLOW_THREADS=8 \
	  OUT_DIR=$(abspath $(ROUTE_M6_DIR)) M6_ADJUSTMENT=$(M6_ADJUSTMENT) CUT_BANK_M6=$(CUT_BANK_M6) \
	  $(OPENROAD) flow/trials/route_m6_full.tcl > $(ROUTE_M6_DIR)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_M6_DIR)/route.log; exit 1; }
	grep -E "ROUTE TRIAL|Number of violations|detailed route leaves" $(ROUTE_M6_DIR)/route.log

# The top's floorplan, grid and placement with trial settings, judged by the global route
# probe's first form on the placed database (flow/trials/placement_trial.sh, r48). TRIAL_NAME
# names the folder under $(BUILD)/trials/placement, TRIAL_SETTINGS lists VAR=value pairs.
# Example: make placement-trial TRIAL_NAME=d84 TRIAL_SETTINGS="PLACE_DENSITY=0.84"
TRIAL_NAME ?= trial
TRIAL_SETTINGS ?=
.PHONY: placement-trial
placement-trial: $(BUILD)/efex_top/1_synth.v $(ROUTE_ECO_VIEWS)
	flow/trials/placement_trial.sh $(BUILD) $(TRIAL_NAME) 4 $(TRIAL_SETTINGS)
