# ============================================================================
# b0.mk  B0 refit on the routed base database
# ============================================================================

B0_ENV := BASE_DIR=$(BUILD) BUILD_DIR=$(B0) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC)

.PHONY: b0 b0-floorplan b0-place b0-route b0-final b0-gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Arguments: build folder, base folder, environment, constraint files and,
# optionally, the ECO stage's script (eco/b0_eco.tcl when left out). The
# refit starts again whenever the base's final database would change. The
# outline stage reads the base's final database. The route and final stages
# are the base's own scripts, run in the B0 folder, and the ECO stage runs
# the base's before its own Vt swaps.
define b0_revision
$(eval $(call content_stamp_in,$(1),floorplan,$(2)/final.hash eco/b0_outline.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),pdn,$(1)/floorplan.hash flow/pdn.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),place,$(1)/pdn.hash eco/b0_place.tcl flow/clock_leaves.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),global_route,$(1)/place.hash flow/global_route.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),detail_route,$(1)/global_route.hash flow/detail_route.tcl flow/annotated.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),eco,$(1)/detail_route.hash flow/eco.tcl flow/annotated.tcl eco/b0_eco.tcl $(5) $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),final,$(1)/eco.hash flow/final.tcl flow/annotated.tcl $(SESSION) $(4)))
$(eval $(call content_stamp_in,$(1),gds,$(1)/final.hash flow/gds_wires.py flow/gds_patch.py))

$(call stage_rule,$(1),floorplan,eco/b0_outline.tcl,$(2)/final.odb,$(3))
$(call stage_rule,$(1),pdn,flow/pdn.tcl,$(1)/floorplan.odb,$(3))
$(call stage_rule,$(1),place,eco/b0_place.tcl,$(1)/pdn.odb,$(3))
$(call stage_rule,$(1),global_route,flow/global_route.tcl,$(1)/vt_swap.odb,$(3))
$(call stage_rule,$(1),detail_route,flow/detail_route.tcl,$(1)/global_route.odb,$(3))
$(call stage_rule,$(1),eco,$(or $(5),eco/b0_eco.tcl),$(1)/detail_route.odb,$(3))
$(call stage_rule,$(1),final,flow/final.tcl,$(1)/eco.odb $(1)/scan_chains.txt,$(3))
$(call gds_rule,$(1))

# The base's global route stage reads the database of its Vt stage, which
# the refit does not have. Its placement stands under that name.
$(1)/vt_swap.odb: $(1)/place.odb
	ln -sf place.odb $$@

# The chains keep the base's order, and the final stage traces them against
# this record.
$(1)/scan_chains.txt: $(2)/scan_chains.txt $(1)/final.hash
	cp $$< $$@
endef

$(eval $(call b0_revision,$(B0),$(BUILD),$(B0_ENV),$(SDC_FILES)))

b0-floorplan: $(B0)/pdn.odb
b0-place:     $(B0)/place.odb
b0-route:     $(B0)/detail_route.odb
b0-final:     $(B0)/final.odb
b0-gds:       $(B0)/final.gds
b0:           $(B0)/final.gds

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

.PHONY: compare-pins test-compare-pins

compare-pins: $(BUILD)/final.odb $(B0)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py \
	  --base $(BUILD)/final.odb --revised $(B0)/final.odb --report $(B0)/reports/pins.rpt

test-compare-pins: $(BUILD)/final.odb
	bash tests/test_compare_pins.sh $(BUILD)/final.odb build/checks/test_compare_pins

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

.PHONY: image-routed-b0 image-placement-b0

image-placement-b0: $(B0)/final.odb
	@mkdir -p runs/img
	klayout -zz -r scripts/placement_image.py -rd def=$(B0)/final.def -rd lefs=$(PLACEMENT_LEFS) \
	  -rd band=$(B0_BAND_UM) -rd out=runs/img/loach_ptm_b0_placement.png

image-routed-b0: $(B0)/final.gds
	@mkdir -p runs/img
	klayout -zz -r scripts/routed_image.py -rd gds=$(B0)/final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=runs/img/loach_ptm_b0_routed.png
