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

test: test-model xcheck reset-xsim test-check-views test-product-digests test-signoff-figures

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

# make signoff builds and signs off all six revisions in one folder. On a
# machine where that takes longer than a working session, the two targets
# below share the work, each from an empty build folder of the same commit:
# signoff-release11 builds releases 1.0 and 1.1 (base, B0 and their ECO 1
# revisions), signoff-grade the 1.2 GHz grade and its B0 with every own check
# that reads the grade alone. checks-grade-reference then compares the
# grade's pins with the base's and B0's in the other folder (REFERENCE_BUILD).
# SIGNOFF_JOBS make jobs run side by side: each routing job takes up to
# 19 GB, so two such targets at once run one job each.
SIGNOFF_JOBS ?= 2

RELEASE11_GOALS := signoff-base signoff-b0 signoff-eco1 signoff-b0-eco1 \
                   checks checks-b0 checks-eco1 checks-b0-eco1 compare-pins
GRADE_GOALS     := signoff-g1200 signoff-b0-g1200 checks-grade-own

.PHONY: signoff signoff-release11 signoff-grade

signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(RELEASE11_GOALS) $(GRADE_GOALS) checks-grade-reference $(RELEASE13_GOALS)

signoff-release11:
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(RELEASE11_GOALS)

signoff-grade:
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(GRADE_GOALS)

# ----------------------------------------------------------------------------
# Product digests
# ----------------------------------------------------------------------------

# A build folder can be lost with its machine, so the final products of a
# build are kept as digests (runs/product_digests.txt, written by make
# write-digests and committed with the run record that names its build).
# check-digests compares every revision that the list names with the build
# folder, so a later build shows that it made the same products.
DIGEST_LIST      := runs/product_digests.txt
DIGEST_REVISIONS ?= $(sort $(shell awk '!/^\#/ && NF {print $$1}' $(DIGEST_LIST) 2>/dev/null))

.PHONY: write-digests check-digests test-product-digests

write-digests:
	@test -n "$(DIGEST_REVISIONS)" || { echo "write-digests: name the revisions in DIGEST_REVISIONS"; exit 1; }
	{ echo "# Digests of the final products, written by make write-digests ($(strip $(DIGEST_REVISIONS)))"; \
	  echo "# from the build of commit $$(git rev-parse --short HEAD); scripts/product_digests.py gives their form."; \
	  python3 scripts/product_digests.py $(foreach name,$(DIGEST_REVISIONS),$(name)=build/$(name)) --write; } \
	  > $(DIGEST_LIST).new && mv $(DIGEST_LIST).new $(DIGEST_LIST)
	@cat $(DIGEST_LIST)

check-digests:
	@test -n "$(DIGEST_REVISIONS)" || { echo "check-digests: $(DIGEST_LIST) names no revision"; exit 1; }
	python3 scripts/product_digests.py $(foreach name,$(DIGEST_REVISIONS),$(name)=build/$(name)) --check $(DIGEST_LIST)

test-product-digests:
	bash tests/test_product_digests.sh

# Sign-off figures of several revisions side by side for a run record
# (scripts/signoff_figures.py, reading each run's report.json)
.PHONY: test-signoff-figures
test-signoff-figures:
	bash tests/test_signoff_figures.sh

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------

ci: test reset-xsim-eco2 signoff-rtl signoff-rtl-eco1 signoff-rtl-eco2 flow-ci signoff-early
