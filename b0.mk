# ============================================================================
# b0.mk  B0 refit on the routed base database
# ============================================================================

B0_ENV := BASE_DIR=$(BUILD) BUILD_DIR=$(B0) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC)

.PHONY: b0 b0-floorplan b0-place b0-route b0-final b0-gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The refit starts again whenever the base's final database would change.
$(eval $(call content_stamp_in,$(B0),floorplan,$(BUILD)/final.hash eco/b0_outline.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),pdn,$(B0)/floorplan.hash flow/pdn.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),place,$(B0)/pdn.hash eco/b0_place.tcl flow/clock_leaves.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),global_route,$(B0)/place.hash flow/global_route.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),detail_route,$(B0)/global_route.hash flow/detail_route.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),eco,$(B0)/detail_route.hash flow/eco.tcl flow/annotated.tcl eco/b0_eco.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),final,$(B0)/eco.hash flow/final.tcl flow/annotated.tcl $(SESSION) $(SDC_FILES)))
$(eval $(call content_stamp_in,$(B0),gds,$(B0)/final.hash flow/gds_wires.py flow/gds_patch.py))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The outline stage reads the base's final database. The route and final
# stages are the base's own scripts, run in the B0 folder, and the ECO stage
# runs the base's before its own Vt swaps.
$(eval $(call stage_rule,$(B0),floorplan,eco/b0_outline.tcl,$(BUILD)/final.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),pdn,flow/pdn.tcl,$(B0)/floorplan.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),place,eco/b0_place.tcl,$(B0)/pdn.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),global_route,flow/global_route.tcl,$(B0)/vt_swap.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),detail_route,flow/detail_route.tcl,$(B0)/global_route.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),eco,eco/b0_eco.tcl,$(B0)/detail_route.odb,$(B0_ENV)))
$(eval $(call stage_rule,$(B0),final,flow/final.tcl,$(B0)/eco.odb $(B0)/scan_chains.txt,$(B0_ENV)))
$(eval $(call gds_rule,$(B0)))

# The base's global route stage reads the database of its Vt stage, which
# the refit does not have. Its placement stands under that name.
$(B0)/vt_swap.odb: $(B0)/place.odb
	ln -sf place.odb $@

# The chains keep the base's order, and the final stage traces them against
# this record.
$(B0)/scan_chains.txt: $(BUILD)/scan_chains.txt $(B0)/final.hash
	cp $< $@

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
