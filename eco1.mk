# ============================================================================
# eco1.mk  ECO 1 on the routed base and B0 databases
# ============================================================================

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1        := build/loach_ptm_eco1
B0_ECO1     := build/loach_ptm_b0_eco1
ECO1_LOGS   := $(ECO1_DIR)/logs
NLDM        := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY := $(sort $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_*LVT_SS_nldm_*.lib.gz)) \
                      $(wildcard $(NLDM)/asap7sc7p5t_SEQ_*LVT_SS_nldm_*.lib))

.PHONY: eco1-source eco1-synth eco1 b0-eco1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL, bench and model stay as they are. ECO 1 applies its
# patches to a copy, which the ECO's synthesis and sign-off read.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := $(RTL) $(sort $(wildcard tb/*.sv)) model/ptm_model.py

# Arguments: folder, patches. The copy and its synthesis stamp, which reads
# the patched RTL itself, so that a change of the bench alone leaves the
# netlist and the layout as they are.
define patched_sources
$(eval $(call content_stamp_in,$(1),source,$(ECO1_COPIED) $(2)))

$(1)/src/applied: $(1)/source.hash
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r rtl tb model $(1)/src/
	for patch in $(2); do patch -s -p1 -d $(1)/src < $$$$patch || exit 1; done
	cp $$< $$@

$(addprefix $(1)/src/,$(RTL)): $(1)/src/applied

$(eval $(call content_stamp_in,$(1),synth,$(addprefix $(1)/src/,$(RTL)) flow/config.mk))
$(eval $(call synth_rule,$(1),flow/config.mk,$(addprefix $(1)/src/,$(RTL))))
$(1)/synth.v: | $(1)/src/applied
endef

$(eval $(call patched_sources,$(ECO1_DIR),$(ECO1_PATCHES)))

eco1-source: $(ECO1_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Release 1.0's settings, with only the source files changed
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))

eco1-synth: $(ECO1_DIR)/synth.v

# ----------------------------------------------------------------------------
# ECO stages of one revision
# ----------------------------------------------------------------------------

# Arguments: build folder, start folder. The patch is found on the start's
# final database and applied there. The touched nets are routed in a second
# session, and the base's final stage fills, traces the chains and writes
# the views.
ECO1_SESSION := eco/eco1_session.tcl flow/annotated.tcl $(SESSION) $(SDC_FILES)

# Arguments: build folder, environment. Up to eight rounds of routing, each
# in a session of its own. A round that finds a neighbour to route again
# writes no routed database. The merge gives back what the route's DEF
# leaves out.
define eco_route_stages
$(1)/routed.odb: $(1)/routed.hash | $(1)/apply.odb
	@mkdir -p $(1)/logs
	rm -f $$@ $(1)/rerouted_nets.txt $(1)/logs/routed_*.log
	for round in 1 2 3 4 5 6 7 8; do \
	  $(2) ECO_PATCH=$(1)/patch.tcl ROUTE_ROUND=$$$$round \
	    $(TIMED) $(OPENROAD) eco/eco1_route.tcl > $(1)/logs/routed_$$$$round.log 2>&1 \
	    || { tail -30 $(1)/logs/routed_$$$$round.log; exit 1; }; \
	  grep '^round ' $(1)/logs/routed_$$$$round.log; \
	  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)/logs/routed_$$$$round.log; then \
	    rm -f $$@; echo "routed: a constraint matches nothing"; exit 1; fi; \
	  [ -e $$@ ] && break; \
	done; \
	[ -e $$@ ] || { echo "routed: rule violations against other nets after eight rounds"; exit 1; }

$(1)/eco.odb: $(1)/routed.odb eco/eco1_merge.py
	openroad -exit -no_init -threads 1 -python eco/eco1_merge.py --patched $(1)/apply.odb --routed $$< \
	  --touched $(1)/rerouted_nets.txt --output $$@ > $(1)/logs/merge.log 2>&1 || { tail -20 $(1)/logs/merge.log; rm -f $$@; exit 1; }
	@tail -1 $(1)/logs/merge.log
endef

define eco1_revision
$(eval $(call content_stamp_in,$(1),patch,$(2)/final.hash $(ECO1_DIR)/synth.hash eco/eco1_patch.py))
$(eval $(call content_stamp_in,$(1),apply,$(1)/patch.hash eco/eco1_apply.tcl $(ECO1_SESSION)))
$(eval $(call content_stamp_in,$(1),routed,$(1)/apply.hash eco/eco1_route.tcl eco/eco1_check.tcl $(ECO1_SESSION)))
$(eval $(call content_stamp_in,$(1),final,$(1)/routed.hash eco/eco1_merge.py flow/final.tcl flow/annotated.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(1),gds,$(1)/final.hash flow/gds_wires.py flow/gds_patch.py))

$(1)/patch.tcl: $(1)/patch.hash | $(2)/final.odb $(ECO1_DIR)/synth.v
	@mkdir -p $(1)/logs
	openroad -exit -no_init -threads 1 -python eco/eco1_patch.py --database $(2)/final.odb \
	  --netlist $(ECO1_DIR)/synth.v --liberty $(ECO_LIBERTY) --expect 1 --patch $$@ \
	  > $(1)/logs/patch.log 2>&1 || { tail -20 $(1)/logs/patch.log; rm -f $$@; exit 1; }
	@grep -E '^(registers|changed|patch|new cell|removed cell|placed|fill)' $(1)/logs/patch.log

$(call stage_rule,$(1),apply,eco/eco1_apply.tcl,$(1)/patch.tcl,BUILD_DIR=$(1) START_DIR=$(2) ECO_PATCH=$(1)/patch.tcl PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC))
$(call eco_route_stages,$(1),BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC))
$(call stage_rule,$(1),final,flow/final.tcl,$(1)/eco.odb $(1)/scan_chains.txt,BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC))
$(call gds_rule,$(1))

# The chains keep the start's order, and the final stage traces them
# against this record.
$(1)/scan_chains.txt: $(2)/scan_chains.txt $(1)/final.hash
	cp $$< $$@

$(1)/final.v $(1)/final.spef $(1)/final.sdc $(1)/loach_ptm.lef: $(1)/final.odb
endef

$(eval $(call eco1_revision,$(ECO1),$(BUILD)))
$(eval $(call eco1_revision,$(B0_ECO1),$(B0)))

eco1:    $(ECO1)/final.gds
b0-eco1: $(B0_ECO1)/final.gds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

ECO1_CHECKS_DIR    := build/checks_eco1
B0_ECO1_CHECKS_DIR := build/checks_b0_eco1

.PHONY: checks-eco1 checks-b0-eco1 check-floorplan-eco1 check-floorplan-b0-eco1 compare-pins-eco1 compare-pins-b0-eco1 \
        test-eco1-stages

$(eval $(call revision_checks,-eco1,$(ECO1)/final.odb,$(ECO1)/final.spef,$(ECO1)/final.v,$(ECO1)/scan_chains.txt,$(ECO1_CHECKS_DIR)))
$(eval $(call revision_checks,-b0-eco1,$(B0_ECO1)/final.odb,$(B0_ECO1)/final.spef,$(B0_ECO1)/final.v,$(B0_ECO1)/scan_chains.txt,$(B0_ECO1_CHECKS_DIR)))

checks-eco1: check-floorplan-eco1 compare-pins-eco1
checks-b0-eco1: check-floorplan-b0-eco1 compare-pins-b0-eco1

check-floorplan-eco1: $(BUILD)/scan.odb $(ECO1)/final.odb
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(BUILD)/scan.odb --placed $(ECO1)/final.odb

check-floorplan-b0-eco1: $(BUILD)/scan.odb $(B0_ECO1)/final.odb
	openroad -exit -no_init -python scripts/check_floorplan.py --revision b0 \
	  --floorplan $(BUILD)/scan.odb --placed $(B0_ECO1)/final.odb

# Every pin of an ECO revision stays where its start has it.
compare-pins-eco1: $(BUILD)/final.odb $(ECO1)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py --same-outline \
	  --base $(BUILD)/final.odb --revised $(ECO1)/final.odb --report $(ECO1)/reports/pins.rpt

compare-pins-b0-eco1: $(B0)/final.odb $(B0_ECO1)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py --same-outline \
	  --base $(B0)/final.odb --revised $(B0_ECO1)/final.odb --report $(B0_ECO1)/reports/pins.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco1 signoff-b0-eco1 eco1-on-release signoff-rtl-eco1

signoff-eco1: $(ECO1)/final.gds $(ECO1)/final.odb $(ECO1_DIR)/synth.v $(ECO1_SRC)/applied
	signoff run signoff/loach_ptm_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm_eco1

signoff-b0-eco1: $(B0_ECO1)/final.gds $(B0_ECO1)/final.odb $(ECO1_DIR)/synth.v $(ECO1_SRC)/applied
	signoff run signoff/loach_ptm_b0_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm_b0_eco1

# The ECO's bench on release 1.0's RTL, synthesis and final netlists. Sign-off
# fails there by design, and the script checks that core_reset_short is the
# only run that fails.
eco1-on-release: $(BUILD)/final.odb $(BUILD)/synth.v $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_LOGS)
	-signoff run signoff/loach_ptm_eco1.toml --only bench,gatesim -j $(SIGNOFF_CORES) \
	  -D design_file=eco/eco1/design_release.json -D synth_file=$(BUILD)/synth.v -D revision_dir=$(BUILD) \
	  --out build/signoff/eco1_on_release > $(ECO1_LOGS)/on_release.log 2>&1
	python3 tests/eco_on_start.py --run core_reset_short --start "release 1.0" build/signoff/eco1_on_release/report.json

# The patch step on an unchanged netlist and the merge step on mismatched
# blocks must fail.
test-eco1-stages: $(BUILD)/final.odb $(BUILD)/synth.v $(ECO1)/routed.odb
	bash tests/test_eco1_stages.sh $(BUILD) $(ECO1) build/checks/test_eco1_stages $(ECO_LIBERTY)

test-layout-checks: test-eco1-stages

# The patched bench on the patched RTL, in continuous integration
signoff-rtl-eco1: $(ECO1_SRC)/applied
	signoff run signoff/loach_ptm_eco1.toml --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_rtl_eco1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: image-eco1 image-b0_eco1

image-eco1 image-b0_eco1: image-%: build/loach_ptm_%/final.odb
	@mkdir -p runs/img
	klayout -zz -r scripts/eco_image.py -rd def=build/loach_ptm_$*/final.def -rd lefs=$(PLACEMENT_LEFS) \
	  -rd nets=build/loach_ptm_$*/rerouted_nets.txt -rd prefix=eco1_cell_ -rd out=runs/img/loach_ptm_$*.png \
	  | grep '^eco_image'
