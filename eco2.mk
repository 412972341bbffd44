# ============================================================================
# eco2.mk  ECO 2 on the routed ECO 1 and grade databases
# ============================================================================

# ECO 2 keeps a register-port request whose reg_ack has risen from being
# taken again after a bridge reset ("Loach-PTM Interface", section 4). It is
# made on the final databases of the four revisions that carry release 1.1's
# function: both ECO 1 revisions and both revisions of the 1.2 GHz grade.

ECO2_DIR  := build/eco2
ECO2_SRC  := $(ECO2_DIR)/src
ECO2_LOGS := $(ECO2_DIR)/logs

ECO2      := build/loach_ptm_eco2
B0_ECO2   := build/loach_ptm_b0_eco2
G1200_ECO2    := build/loach_ptm_g1200_eco2
B0_G1200_ECO2 := build/loach_ptm_b0_g1200_eco2

.PHONY: eco2-source eco2-synth signoff-rtl-eco2 reset-xsim-eco2 eco2-on-eco1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL, bench and model and ECO 1's patches stay as they are.
# ECO 2 applies ECO 1's patches and then its own to a copy, which the ECO's
# synthesis and sign-off read.
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

$(eval $(call patched_sources,$(ECO2_DIR),$(ECO2_PATCHES)))

eco2-source: $(ECO2_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Release 1.0's settings, with only the source files changed. The grade's
# settings give the same netlist from the same RTL (its synthesis of ECO 1's
# RTL equals ECO 1's), so this netlist serves all four revisions.
eco2-synth: $(ECO2_DIR)/synth.v

# ----------------------------------------------------------------------------
# Bench and reset simulation on the patched RTL
# ----------------------------------------------------------------------------

# The patched bench on the patched RTL, in continuous integration
signoff-rtl-eco2: $(ECO2_SRC)/applied
	signoff run signoff/loach_ptm_eco2.toml --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/signoff_rtl_eco2

# The four-state reset simulation on the patched RTL
reset-xsim-eco2: $(ECO2_SRC)/applied
	bash scripts/reset_xsim.sh --rtl $(ECO2_SRC)/rtl --build $(CI_DIR)/reset_xsim_eco2

# ----------------------------------------------------------------------------
# ECO stages of one revision
# ----------------------------------------------------------------------------

# Arguments: build folder, start folder, stage inputs of the start's
# constraints and settings, environment. The patch is found on the start's
# final database, which also gives the scan chain record that the patch
# extends. Apply, route, merge, final and GDS are ECO 1's stages.
ECO2_SESSION := eco/eco1_session.tcl flow/annotated.tcl $(SESSION)

define eco2_revision
$(eval $(call content_stamp_in,$(1),patch,$(2)/final.hash $(2)/scan_chains.txt $(ECO2_DIR)/synth.hash eco/eco2_patch.py eco/eco1_patch.py))
$(eval $(call content_stamp_in,$(1),apply,$(1)/patch.hash eco/eco1_apply.tcl $(ECO2_SESSION) $(3)))
$(eval $(call content_stamp_in,$(1),routed,$(1)/apply.hash eco/eco1_route.tcl eco/eco1_check.tcl $(ECO2_SESSION) $(3)))
$(eval $(call content_stamp_in,$(1),final,$(1)/routed.hash eco/eco1_merge.py flow/final.tcl flow/annotated.tcl $(SESSION) $(3)))
$(eval $(call content_stamp_in,$(1),gds,$(1)/final.hash flow/gds_wires.py flow/gds_patch.py))

$(1)/patch.tcl: $(1)/patch.hash | $(2)/final.odb $(2)/scan_chains.txt $(ECO2_DIR)/synth.v
	@mkdir -p $(1)/logs
	openroad -exit -no_init -threads 1 -python eco/eco2_patch.py --database $(2)/final.odb \
	  --netlist $(ECO2_DIR)/synth.v --liberty $(ECO_LIBERTY) --chains $(2)/scan_chains.txt \
	  --chains-out $(1)/scan_chains.txt --expect-new 1 --patch $$@ \
	  > $(1)/logs/patch.log 2>&1 || { tail -20 $(1)/logs/patch.log; rm -f $$@ $(1)/scan_chains.txt; exit 1; }
	@grep -E '^(registers|new register|cut|patched|new cell|loads|removed cell|held|scan|placed|patch|fill)' $(1)/logs/patch.log

$(1)/scan_chains.txt: $(1)/patch.tcl

$(call stage_rule,$(1),apply,eco/eco1_apply.tcl,$(1)/patch.tcl,$(4) START_DIR=$(2) ECO_PATCH=$(1)/patch.tcl)
$(call eco_route_stages,$(1),$(4))
$(call stage_rule,$(1),final,flow/final.tcl,$(1)/eco.odb $(1)/scan_chains.txt,$(4))
$(call gds_rule,$(1))

$(1)/final.v $(1)/final.spef $(1)/final.sdc $(1)/loach_ptm.lef: $(1)/final.odb
endef

ECO2_ENV       = BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC)
G1200_ECO2_ENV = BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(G1200_SDC) FLOW_SETTINGS=$(G1200_SETTINGS)

$(eval $(call eco2_revision,$(ECO2),$(ECO1),$(SDC_FILES),$(call ECO2_ENV,$(ECO2))))
$(eval $(call eco2_revision,$(B0_ECO2),$(B0_ECO1),$(SDC_FILES),$(call ECO2_ENV,$(B0_ECO2))))
$(eval $(call eco2_revision,$(G1200_ECO2),$(G1200),$(G1200_INPUTS),$(call G1200_ECO2_ENV,$(G1200_ECO2))))
$(eval $(call eco2_revision,$(B0_G1200_ECO2),$(B0_G1200),$(G1200_INPUTS),$(call G1200_ECO2_ENV,$(B0_G1200_ECO2))))

.PHONY: eco2 b0-eco2 g1200-eco2 b0-g1200-eco2

eco2:          $(ECO2)/final.gds
b0-eco2:       $(B0_ECO2)/final.gds
g1200-eco2:    $(G1200_ECO2)/final.gds
b0-g1200-eco2: $(B0_G1200_ECO2)/final.gds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: checks-eco2 checks-b0-eco2 checks-g1200-eco2 checks-b0-g1200-eco2 checks-release13 \
        check-floorplan-eco2 check-floorplan-b0-eco2 check-floorplan-g1200-eco2 check-floorplan-b0-g1200-eco2 \
        compare-pins-eco2 compare-pins-b0-eco2 compare-pins-g1200-eco2 compare-pins-b0-g1200-eco2

$(eval $(call revision_checks,-eco2,$(ECO2)/final.odb,$(ECO2)/final.spef,$(ECO2)/final.v,$(ECO2)/scan_chains.txt,build/checks_eco2))
$(eval $(call revision_checks,-b0-eco2,$(B0_ECO2)/final.odb,$(B0_ECO2)/final.spef,$(B0_ECO2)/final.v,$(B0_ECO2)/scan_chains.txt,build/checks_b0_eco2))
$(eval $(call revision_checks,-g1200-eco2,$(G1200_ECO2)/final.odb,$(G1200_ECO2)/final.spef,$(G1200_ECO2)/final.v,$(G1200_ECO2)/scan_chains.txt,build/checks_g1200_eco2))
$(eval $(call revision_checks,-b0-g1200-eco2,$(B0_G1200_ECO2)/final.odb,$(B0_G1200_ECO2)/final.spef,$(B0_G1200_ECO2)/final.v,$(B0_G1200_ECO2)/scan_chains.txt,build/checks_b0_g1200_eco2))

check-port-clocks-g1200-eco2 check-port-clocks-b0-g1200-eco2: SDC = $(G1200_SDC)

# Arguments: target suffix, revision folder, start folder, floorplan check
# arguments. The floorplan check holds each outline to the base's floorplan,
# and every pin of an ECO revision stays where its start has it.
define eco2_checks
checks$(1): check-floorplan$(1) compare-pins$(1)

check-floorplan$(1): $(BUILD)/scan.odb $(2)/final.odb
	openroad -exit -no_init -python scripts/check_floorplan.py $(4) \
	  --floorplan $(BUILD)/scan.odb --placed $(2)/final.odb

compare-pins$(1): $(3)/final.odb $(2)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py --same-outline \
	  --base $(3)/final.odb --revised $(2)/final.odb --report $(2)/reports/pins.rpt
endef

$(eval $(call eco2_checks,-eco2,$(ECO2),$(ECO1),))
$(eval $(call eco2_checks,-b0-eco2,$(B0_ECO2),$(B0_ECO1),--revision b0))
$(eval $(call eco2_checks,-g1200-eco2,$(G1200_ECO2),$(G1200),))
$(eval $(call eco2_checks,-b0-g1200-eco2,$(B0_G1200_ECO2),$(B0_G1200),--revision b0))

checks-release13: $(foreach rev,-eco2 -b0-eco2 -g1200-eco2 -b0-g1200-eco2,checks$(rev))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-eco2 signoff-b0-eco2 signoff-g1200-eco2 signoff-b0-g1200-eco2 signoff-release13

define eco2_signoff
signoff-$(1): $(2)/final.gds $(2)/final.odb $(ECO2_DIR)/synth.v $(ECO2_SRC)/applied
	signoff run signoff/$(notdir $(2)).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(notdir $(2))
endef

$(eval $(call eco2_signoff,eco2,$(ECO2)))
$(eval $(call eco2_signoff,b0-eco2,$(B0_ECO2)))
$(eval $(call eco2_signoff,g1200-eco2,$(G1200_ECO2)))
$(eval $(call eco2_signoff,b0-g1200-eco2,$(B0_G1200_ECO2)))

# Release 1.3: the four ECO 2 revisions from an empty build folder, which
# builds their starts on the way, with every own check of each
RELEASE13_GOALS := signoff-eco2 signoff-b0-eco2 signoff-g1200-eco2 signoff-b0-g1200-eco2 checks-release13 eco2-on-eco1

signoff-release13:
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(RELEASE13_GOALS)

# ECO 2's bench on ECO 1's RTL, synthesis and final netlists. Sign-off fails
# there by design, and the script checks that reg_reset_held and reg_reset,
# whose bridge reset step now expects no second acknowledge, are the only
# runs that fail.
eco2-on-eco1: $(ECO1)/final.odb $(ECO1_DIR)/synth.v $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_LOGS)
	-signoff run signoff/loach_ptm_eco2.toml --only bench,gatesim -j $(SIGNOFF_CORES) \
	  -D design_file=eco/eco2/design_eco1.json -D synth_file=$(ECO1_DIR)/synth.v -D revision_dir=$(ECO1) \
	  --out build/signoff/eco2_on_eco1 > $(ECO2_LOGS)/on_eco1.log 2>&1
	python3 tests/eco_on_start.py --run reg_reset_held --run reg_reset --start "ECO 1" build/signoff/eco2_on_eco1/report.json

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(eval $(call view_set,eco2,$(ECO2),$(ECO2)/views,$(BASE_VIEWS),constraints))
$(eval $(call view_set,b0-eco2,$(B0_ECO2),$(B0_ECO2)/views,$(B0_VIEWS),constraints))
$(eval $(call view_set,g1200-eco2,$(G1200_ECO2),$(G1200_ECO2)/views,$(REFERENCE_BUILD)/loach_ptm/views,constraints/g1200))
$(eval $(call view_set,b0-g1200-eco2,$(B0_G1200_ECO2),$(B0_G1200_ECO2)/views,$(REFERENCE_BUILD)/loach_ptm_b0/views,constraints/g1200))

.PHONY: views-release13
views-release13: views-eco2 views-b0-eco2 views-g1200-eco2 views-b0-g1200-eco2

views: views-release13

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: image-eco2 image-b0_eco2 image-g1200_eco2 image-b0_g1200_eco2

image-eco2 image-b0_eco2 image-g1200_eco2 image-b0_g1200_eco2: image-%: build/loach_ptm_%/final.odb
	@mkdir -p runs/img
	klayout -zz -r scripts/eco_image.py -rd def=build/loach_ptm_$*/final.def -rd lefs=$(PLACEMENT_LEFS) \
	  -rd nets=build/loach_ptm_$*/rerouted_nets.txt -rd prefix=eco2_cell_ -rd out=runs/img/loach_ptm_$*.png \
	  | grep '^eco_image'
