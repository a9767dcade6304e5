# OWN SIGN-OFF CHECKS
.PHONY: own-checks scan-shift iso-xsim iso-xsim-case reset-xsim ir-budget ir-budget-case slvt-share flat-timing \
  clock-report ir-pictures

BUILD ?= build
PYTHON ?= python3
# LEVEL picks the level, and every path below can be given on the command line.
CHECK_LEVEL = $(or $(LEVEL),efex_scorer)
CHECK_DIR = $(BUILD)/checks/$(CHECK_LEVEL)
CORE_CHAINS_efex_scorer := 4
CORE_CHAINS_efex_top := 25
# Each level's final database: each level's last ECO on its routed database
FINAL_efex_scorer := 8_eco
FINAL_efex_top := 12_eco
FINAL_SPEF_efex_scorer := 8_eco_ss.spef
FINAL_SPEF_efex_top := 12_eco.spef
CHECK_FINAL = $(BUILD)/$(CHECK_LEVEL)/$(FINAL_$(CHECK_LEVEL))

PARTITION_NETLIST ?= $(BUILD)/efex_scorer/8_eco.v
PARTITION_CHAINS ?= $(BUILD)/efex_scorer/4_place_chains.rpt
PARTITION_SPEF ?= $(BUILD)/efex_scorer/8_eco_ss.spef

# SCAN SHIFT
SCAN_NETLIST ?= $(CHECK_FINAL).v
SCAN_CHAINS ?= $(BUILD)/$(CHECK_LEVEL)/4_place_chains.rpt
# The top's fifth and sixth ECOs put a stage flop on some chains at their ports (eco_scan_stages.tcl).
SCAN_STAGES_efex_top ?= $(BUILD)/efex_top/11_eco_scan_stages.txt $(BUILD)/efex_top/12_eco_scan_stages.txt

scan-shift:
	$(PYTHON) scripts/scan_shift.py --level $(CHECK_LEVEL) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --core-chains $(CORE_CHAINS_$(CHECK_LEVEL)) --partition-netlist $(PARTITION_NETLIST) \
	  --partition-chains $(PARTITION_CHAINS) --work $(CHECK_DIR)/scan_shift \
	  $(foreach stages,$(SCAN_STAGES_$(CHECK_LEVEL)),--stages $(stages))

# FOUR-STATE SIMULATIONS
ISO_NETLIST ?= $(BUILD)/efex_top/12_eco.v
RESET_NETLIST ?= $(CHECK_FINAL).v

iso-xsim:
	$(PYTHON) scripts/xsim.py iso --level efex_top --netlist $(ISO_NETLIST) \
	  --partition-netlist $(PARTITION_NETLIST) --work $(BUILD)/checks/efex_top/iso_xsim

# One clamp is bypassed in a copy of the netlist, and its unknown must reach a port and fail the
# simulation. Any other failure is no proof, so the case passes only on an unknown output. Clamp 18
# drives a scan output directly. The formatter and the credit logic ignore an isolated partition,
# so a missing result, score or credit clamp is not seen at the ports.
ISO_CASE_CLAMP ?= boundary[0].clamp[18].u_iso_and.u_clamp

iso-xsim-case:
	@output=$$($(PYTHON) scripts/xsim.py iso --level efex_top --netlist $(ISO_NETLIST) \
	  --partition-netlist $(PARTITION_NETLIST) --remove-clamp '$(ISO_CASE_CLAMP)' \
	  --work $(BUILD)/checks/efex_top/iso_xsim_case 2>&1); \
	status=$$?; printf '%s\n' "$$output" | sed 's/^/  /'; \
	unknown=$$(printf '%s\n' "$$output" | sed -n 's/^iso-xsim efex_top: FAIL [0-9]* outputs unknown after reset: //p'); \
	if [ $$status -eq 0 ]; then echo "iso-xsim-case: FAIL the netlist without $(ISO_CASE_CLAMP) passed"; exit 1; fi; \
	if [ -z "$$unknown" ]; then echo "iso-xsim-case: FAIL the simulation failed, but on no unknown output"; exit 1; fi; \
	echo "iso-xsim-case: PASS without $(ISO_CASE_CLAMP) the simulation failed, unknown: $$unknown"

reset-xsim:
	$(PYTHON) scripts/xsim.py reset --level $(CHECK_LEVEL) --netlist $(RESET_NETLIST) \
	  --partition-netlist $(PARTITION_NETLIST) --work $(CHECK_DIR)/reset_xsim

# IR DROP ACROSS BOTH LEVELS
IR_DIR ?= $(BUILD)/signoff/efex_top/ir
PARTITION_IR_DIR ?= $(BUILD)/signoff/efex_scorer/ir
IR_LIMIT_PCT ?= 2.0
IR_TOTAL_LIMIT_PCT ?= 2.4
IR_BUDGET = $(PYTHON) scripts/ir_budget.py --limit-pct $(IR_LIMIT_PCT) --total-limit-pct $(IR_TOTAL_LIMIT_PCT)

ir-budget:
	$(IR_BUDGET) --ir-dir $(IR_DIR) --partition-ir-dir $(PARTITION_IR_DIR)

# Each case must be refused for its own reason and no other. The first puts u_scorer2 at 2.26% of
# VDD_SC drop at the pins, with 0.10% in the partition. The second keeps the top under 2.0% but
# puts u_scorer1 at 1.80% with 0.70% in the partition, 2.50% in sum.
ir-budget-case:
	@output=$$($(IR_BUDGET) --ir-dir tests/cases/ir_over_budget --partition-ir-dir tests/cases/ir_partition_low 2>&1); \
	status=$$?; printf '%s\n' "$$output" | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "ir-budget-case: FAIL the over-budget maps passed"; exit 1; fi; \
	if ! printf '%s\n' "$$output" | grep -q "over: VDD_SC at u_scorer2: top 2.26% over 2.0%$$"; then \
	  echo "ir-budget-case: FAIL the over-budget maps were refused for another reason"; exit 1; fi; \
	output=$$($(IR_BUDGET) --ir-dir tests/cases/ir_sum_over_budget/top \
	  --partition-ir-dir tests/cases/ir_sum_over_budget/partition 2>&1); \
	status=$$?; printf '%s\n' "$$output" | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "ir-budget-case: FAIL the over-budget sum passed"; exit 1; fi; \
	if ! printf '%s\n' "$$output" | grep -q "over: VDD_SC at u_scorer1: sum 2.50% over 2.4%$$"; then \
	  echo "ir-budget-case: FAIL the over-budget sum was refused for another reason"; exit 1; fi; \
	echo "ir-budget-case: PASS the top's share over 2.0% and the sum over 2.4% were both refused"

# IR PICTURES
# Each caption names the run and commit of its maps, so both must be given for each level, e.g.
# IR_RUN=r19 IR_COMMIT=03a6c04 PARTITION_IR_RUN=r14 PARTITION_IR_COMMIT=0491626.
FIGURES ?= doc/figures
TOP_PICTURE = $(PYTHON) scripts/ir_picture.py --level efex_top --run $(IR_RUN) --commit $(IR_COMMIT) \
  --scale-pct 2.4 --width 320
PARTITION_PICTURE = $(PYTHON) scripts/ir_picture.py --level efex_scorer --run $(PARTITION_IR_RUN) \
  --commit $(PARTITION_IR_COMMIT) --scale-pct 0.4 --width 360

ir-pictures:
	@if [ -z "$(IR_RUN)" ] || [ -z "$(IR_COMMIT)" ] || [ -z "$(PARTITION_IR_RUN)" ] || [ -z "$(PARTITION_IR_COMMIT)" ]; then \
	  echo "ir-pictures: FAIL IR_RUN, IR_COMMIT, PARTITION_IR_RUN and PARTITION_IR_COMMIT are needed"; exit 1; fi
	$(TOP_PICTURE) --net VDD_AO --map $(IR_DIR)/VDD_AO.voltage.csv --out $(FIGURES)/ir_efex_top_vdd_ao.png
	$(TOP_PICTURE) --net VSS --ground --map $(IR_DIR)/VSS.voltage.csv --out $(FIGURES)/ir_efex_top_vss.png
	$(TOP_PICTURE) --net VDD_SC --map $(IR_DIR)/VDD_SC.voltage.csv --grid $(IR_DIR)/VDD_SC.current.csv \
	  --out $(FIGURES)/ir_efex_top_vdd_sc.png
	$(PARTITION_PICTURE) --net VDD_SC --map $(PARTITION_IR_DIR)/VDD.voltage.csv \
	  --out $(FIGURES)/ir_efex_scorer_vdd_sc.png
	$(PARTITION_PICTURE) --net VSS --ground --map $(PARTITION_IR_DIR)/VSS.voltage.csv \
	  --out $(FIGURES)/ir_efex_scorer_vss.png

# THRESHOLD VOLTAGE SHARE
SLVT_NETLIST ?= $(CHECK_FINAL).v
SLVT_LIMIT_PCT ?= 32

slvt-share:
	$(PYTHON) scripts/slvt_share.py --level $(CHECK_LEVEL) --netlist $(SLVT_NETLIST) --limit-pct $(SLVT_LIMIT_PCT)

# FLAT TIMING
TOP_NETLIST ?= $(BUILD)/efex_top/12_eco.v
TOP_SPEF ?= $(BUILD)/efex_top/12_eco.spef
TOP_SDC ?= constraints/efex_top.sdc

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	  --top-spef $(TOP_SPEF) --partition-spef $(PARTITION_SPEF) --sdc $(TOP_SDC) \
	  --work $(BUILD)/checks/efex_top/flat_timing

# CLOCK SKEW AND INSERTION DELAY
CLOCK_ODB ?= $(CHECK_FINAL).odb
CLOCK_SPEF ?= $(BUILD)/$(CHECK_LEVEL)/$(FINAL_SPEF_$(CHECK_LEVEL))
CLOCK_SDC ?= constraints/$(CHECK_LEVEL).sdc
CLOCK_MODES ?= func
SKEW_LIMIT_PCT ?= 5
CLOCK_LIBS_efex_scorer :=
CLOCK_LIBS_efex_top := $(BUILD)/efex_scorer/8_eco_efex_scorer_ss.lib

clock-report:
	@status=0; for mode in $(CLOCK_MODES); do \
	  $(PYTHON) scripts/clock_report.py --level $(CHECK_LEVEL) --odb $(CLOCK_ODB) --spef $(CLOCK_SPEF) \
	    --sdc $(CLOCK_SDC) --mode $$mode --limit-pct $(SKEW_LIMIT_PCT) \
	    $(foreach lib,$(CLOCK_LIBS_$(CHECK_LEVEL)),--extra-lib $(lib)) --work $(CHECK_DIR)/clock_report || status=1; \
	done; exit $$status

# ALL OF THEM
# Every check runs even after one fails, and the target fails if any did.
OWN_CHECKS := \
  "scan-shift LEVEL=efex_scorer" "scan-shift LEVEL=efex_top" \
  "reset-xsim LEVEL=efex_scorer" "reset-xsim LEVEL=efex_top" "iso-xsim" "iso-xsim-case" \
  "slvt-share LEVEL=efex_scorer" "slvt-share LEVEL=efex_top" \
  "clock-report LEVEL=efex_scorer" "clock-report LEVEL=efex_top" \
  "flat-timing" "ir-budget" "ir-budget-case"

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed, $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$${failed#,}"; exit 1; fi; \
	echo "own-checks: PASS"
