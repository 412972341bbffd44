# ============================================================================
# tests.mk  Test and continuous integration targets
# ============================================================================

SIGNOFF_CORES ?= 4
CI_DIR        := build/ci

.PHONY: test test-model xcheck reset-xsim signoff-rtl signoff-early signoff signoff-base signoff-b0 ci

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

test-model:
	python3 -m pytest -q tests/test_model.py

xcheck:
	python3 tests/xcheck.py --case tests/cases/xcheck_short --build-dir $(CI_DIR)/xcheck
	python3 tests/xcheck.py --seed 1 --build-dir $(CI_DIR)/xcheck

reset-xsim:
	bash tests/test_reset_xsim.sh

test: test-model xcheck reset-xsim test-check-views

# ----------------------------------------------------------------------------
# Sign-off command on the RTL and the placed block
# ----------------------------------------------------------------------------

signoff-rtl:
	signoff run signoff/loach_ptm.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_rtl

signoff-early: $(BUILD)/global_place.odb
	signoff run signoff/loach_ptm.toml --early $(BUILD)/global_place.odb \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_early

# Every check on both revisions, then the project's own checks. All of them
# run to the end, so that one report lists every miss. The base's sign-off
# runs while the refit is built.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff-base: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/synth.v
	signoff run signoff/loach_ptm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm

signoff-b0: $(B0)/final.gds $(B0)/final.odb $(BUILD)/synth.v
	signoff run signoff/loach_ptm_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm_b0

signoff:
	$(MAKE) -k -j 2 signoff-base signoff-b0 signoff-eco1 signoff-b0-eco1 signoff-g1200 signoff-b0-g1200 \
	  checks checks-b0 checks-eco1 checks-b0-eco1 checks-g1200 checks-b0-g1200 compare-pins

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------

ci: test signoff-rtl signoff-rtl-eco1 flow-ci signoff-early
