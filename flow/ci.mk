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
	python3 -m unittest model/test_model.py tests/test_mend_guides.py

ci-function:
	signoff run signoff/efex_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/efex_scorer.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/scorer_function

ci-early: ci-flow $(BUILD)/efex_top/1_synth.v
	signoff run signoff/efex_scorer.toml --early $(BUILD)/efex_scorer/4_place.odb --out $(CI_OUT)/scorer_early
	signoff run signoff/efex_top.toml --early $(BUILD)/efex_top/1_synth.v --out $(CI_OUT)/top_early

# SIGN-OFF
# Every level to GDS, the partition's ECO included, then the sign-off command at each level and
# the project's own scripts. Each part runs even when one before it fails.
.PHONY: signoff
signoff: scorer-eco scorer-eco-views top-final top-eco
	@failed=""; \
	signoff run signoff/efex_scorer.toml -j $(SIGNOFF_JOBS) || failed="$$failed efex_scorer"; \
	signoff run signoff/efex_top.toml -j $(SIGNOFF_JOBS) || failed="$$failed efex_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"
