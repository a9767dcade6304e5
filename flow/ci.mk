# CONTINUOUS INTEGRATION
# The landing checks: the sign-off command's function group and, since RTL freeze, coverage at
# both levels, the partition through placement with the floorplan and scan check, the early
# constraint check at both levels, and the unit tests of the reference model and the guide mender.
SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-early

ci: ci-model ci-function ci-flow ci-early
	@echo "ci: every check passed"

ci-model:
	python3 -m unittest model/test_model.py tests/test_mend_guides.py tests/test_held_wires.py tests/test_scan_stages.py \
	  tests/test_handoff_view_check.py tests/test_top_views.py

ci-function:
	signoff run signoff/efex_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/efex_scorer.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/scorer_function

ci-early: ci-flow $(BUILD)/efex_top/1_synth.v
	signoff run signoff/efex_scorer.toml --early $(BUILD)/efex_scorer/4_place.odb --out $(CI_OUT)/scorer_early
	signoff run signoff/efex_top.toml --early $(BUILD)/efex_top/1_synth.v --out $(CI_OUT)/top_early

# SIGN-OFF
# Every level to GDS, the partition's ECO included, then the sign-off command at each level and
# the project's own scripts. Each part runs even when one before it fails: each sign-off writes
# its verdict into a file of its own, and the last step reads them. The partition's sign-off
# needs only the partition, so 'make -j2 signoff' runs it beside the top's layout. The top's
# waits for it, since the top's levels check reads the partition's report.
SIGNOFF_VERDICT := $(BUILD)/signoff_verdict
SCORER_SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-scorer signoff-top
signoff-scorer: scorer-eco scorer-eco-views
	@mkdir -p $(SIGNOFF_VERDICT)
	@rm -f $(SIGNOFF_VERDICT)/efex_scorer; signoff run signoff/efex_scorer.toml -j $(SCORER_SIGNOFF_JOBS) && echo pass > $(SIGNOFF_VERDICT)/efex_scorer \
	  || echo fail > $(SIGNOFF_VERDICT)/efex_scorer

signoff-top: signoff-scorer top-final top-eco top-eco-held top-eco-mend top-eco-mend-again top-eco-scan-stages top-eco-flat-margins
	@mkdir -p $(SIGNOFF_VERDICT)
	@rm -f $(SIGNOFF_VERDICT)/efex_top; signoff run signoff/efex_top.toml -j $(SIGNOFF_JOBS) && echo pass > $(SIGNOFF_VERDICT)/efex_top \
	  || echo fail > $(SIGNOFF_VERDICT)/efex_top

signoff: signoff-scorer signoff-top
	@failed=""; \
	for level in efex_scorer efex_top; do \
	  [ "$$(cat $(SIGNOFF_VERDICT)/$$level 2>/dev/null)" = pass ] || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"
