# ============================================================================
# tests.mk  Test and continuous integration targets
# ============================================================================

SIGNOFF_CORES ?= 4
CI_DIR        := build/ci

.PHONY: test test-model xcheck reset-xsim signoff-rtl signoff-early ci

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

test: test-model xcheck reset-xsim

# ----------------------------------------------------------------------------
# Sign-off command on the RTL and the placed block
# ----------------------------------------------------------------------------

signoff-rtl:
	signoff run signoff/loach_ptm.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_rtl

signoff-early: $(BUILD)/global_place.odb
	signoff run signoff/loach_ptm.toml --early $(BUILD)/global_place.odb \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_early

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------

ci: test signoff-rtl flow-ci signoff-early
