# ============================================================================
# g1200.mk  1.2 GHz grade of the base and B0
# ============================================================================

G1200           := build/loach_ptm_g1200
G1200_SDC       := constraints/g1200/loach_ptm_func.sdc
G1200_SETTINGS  := flow/g1200.tcl
G1200_INPUTS    := $(SDC_FILES) $(sort $(wildcard constraints/g1200/*.sdc)) $(G1200_SETTINGS)
G1200_ENV       := BUILD_DIR=$(G1200) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(G1200_SDC) FLOW_SETTINGS=$(G1200_SETTINGS)

.PHONY: g1200-synth g1200-place g1200-cts g1200-route g1200 unit-paths-g1200

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# Release 1.1's function: the RTL with ECO 1's patch, synthesized for 833 ps
$(eval $(call content_stamp_in,$(G1200),synth,$(ECO1_RTL) flow/config.mk flow/config_g1200.mk))
$(eval $(call synth_rule,$(G1200),flow/config_g1200.mk,$(ECO1_RTL)))
$(G1200)/synth.v: | $(ECO1_SRC)/applied

$(eval $(call flow_stamps,$(G1200),$(G1200_INPUTS)))
$(eval $(call flow_stages,$(G1200),$(G1200_ENV)))
$(eval $(call gds_rule,$(G1200)))

g1200-synth: $(G1200)/synth.v
g1200-place: $(G1200)/detail_place.odb
g1200-cts:   $(G1200)/vt_swap.odb
g1200-route: $(G1200)/detail_route.odb
g1200:       $(G1200)/final.gds

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------

# Placement parasitics up to the Vt stage and ideal clocks before the clock
# tree stage, the SPEF of the final database
UNIT_STAGE ?= detail_place
UNIT_IDEAL := $(if $(filter floorplan pdn scan global_place repair_place detail_place scan_stitch,$(UNIT_STAGE)),1,0)

unit-paths-g1200: $(G1200)/$(UNIT_STAGE).odb
	UNIT_PATHS_DATABASE=$< UNIT_PATHS_SPEF=$(if $(filter final,$(UNIT_STAGE)),$(G1200)/final.spef) UNIT_PATHS_IDEAL=$(UNIT_IDEAL) \
	  UNIT_PATHS_REPORT=$(G1200)/reports/unit_paths_$(UNIT_STAGE).rpt $(G1200_ENV) \
	  $(OPENROAD) scripts/unit_paths.tcl > $(G1200)/logs/unit_paths_$(UNIT_STAGE).log 2>&1 \
	  || { tail -5 $(G1200)/logs/unit_paths_$(UNIT_STAGE).log; exit 1; }
	@cut -c1-112 $(G1200)/reports/unit_paths_$(UNIT_STAGE).rpt

# ----------------------------------------------------------------------------
# Rank tree probe
# ----------------------------------------------------------------------------

# The tree as built against the registers of neighbouring predistorter ranks
# joined below one buffer a lane (scripts/rank_tree_probe.tcl). It reads a
# clock tree stage database without the grade's own join, such as run 37's,
# named by RANK_PROBE_DB.
RANK_PROBE_DB    ?= $(G1200)/cts.odb
RANK_PROBE_RANKS ?= amplitude_read gain_step
RANK_PROBE_MODE  ?= leaves
RANK_PROBE_NAME  := rank_tree_$(RANK_PROBE_MODE)_$(subst $(eval) ,_,$(strip $(RANK_PROBE_RANKS)))

.PHONY: rank-tree-probe-g1200
rank-tree-probe-g1200:
	@test -e $(RANK_PROBE_DB) || { echo "rank-tree-probe-g1200: $(RANK_PROBE_DB) does not exist"; exit 1; }
	@mkdir -p $(G1200)/logs $(G1200)/reports
	$(G1200_ENV) PROBE_DATABASE=$(RANK_PROBE_DB) PROBE_RANKS="$(RANK_PROBE_RANKS)" PROBE_MODE=$(RANK_PROBE_MODE) \
	  PROBE_REPORT=$(G1200)/reports/$(RANK_PROBE_NAME).rpt \
	  $(OPENROAD) scripts/rank_tree_probe.tcl > $(G1200)/logs/$(RANK_PROBE_NAME).log 2>&1 \
	  || { tail -5 $(G1200)/logs/$(RANK_PROBE_NAME).log; exit 1; }
	@cat $(G1200)/reports/$(RANK_PROBE_NAME).rpt

# The judgement run: the grade's clock tree, Vt and global route stages on
# the placement of a grade build (RANK_JUDGE_START, its scan_stitch.odb),
# with the leaves of RANK_JUDGE_RANKS joined in the clock tree stage. The
# join is patched into a copy of flow/ and scripts/ in the run's folder
# (scripts/rank_tree_judge.patch); the flow itself stays as it is.
RANK_JUDGE_START ?= $(G1200)/scan_stitch.odb
RANK_JUDGE_RANKS ?= amplitude_read gain_step
RANK_JUDGE_DIR   := build/rank_judge_g1200

.PHONY: rank-tree-judge-g1200
rank-tree-judge-g1200:
	@test -e $(RANK_JUDGE_START) || { echo "rank-tree-judge-g1200: $(RANK_JUDGE_START) does not exist"; exit 1; }
	rm -rf $(RANK_JUDGE_DIR)
	mkdir -p $(RANK_JUDGE_DIR)/work $(RANK_JUDGE_DIR)/logs
	cp -r flow scripts $(RANK_JUDGE_DIR)/work/
	patch -s -p1 -d $(RANK_JUDGE_DIR)/work < scripts/rank_tree_judge.patch
	cp $(RANK_JUDGE_START) $(RANK_JUDGE_DIR)/scan_stitch.odb
	for stage in cts vt_swap global_route; do \
	  BUILD_DIR=$(RANK_JUDGE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(G1200_SDC) FLOW_SETTINGS=$(G1200_SETTINGS) \
	    RANK_JUDGE_RANKS="$(RANK_JUDGE_RANKS)" $(TIMED) $(OPENROAD) $(RANK_JUDGE_DIR)/work/flow/$$stage.tcl \
	    > $(RANK_JUDGE_DIR)/logs/$$stage.log 2>&1 || { tail -20 $(RANK_JUDGE_DIR)/logs/$$stage.log; exit 1; }; \
	  tail -1 $(RANK_JUDGE_DIR)/logs/$$stage.log; \
	done
	grep -E "^(stage|instances|worst|total negative|setup violations|hold violations)" $(RANK_JUDGE_DIR)/reports/{cts,vt_swap,global_route}.rpt

# ----------------------------------------------------------------------------
# B0 refit of the grade
# ----------------------------------------------------------------------------

B0_G1200     := build/loach_ptm_b0_g1200
B0_G1200_ENV := BASE_DIR=$(G1200) BUILD_DIR=$(B0_G1200) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(G1200_SDC) \
                FLOW_SETTINGS=$(G1200_SETTINGS)

# Its ECO stage leaves setup to the SLVT twins (eco/b0_g1200_eco.tcl).
$(eval $(call b0_revision,$(B0_G1200),$(G1200),$(B0_G1200_ENV),$(G1200_INPUTS),eco/b0_g1200_eco.tcl))

.PHONY: b0-g1200
b0-g1200: $(B0_G1200)/final.gds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

G1200_CHECKS_DIR    := build/checks_g1200
B0_G1200_CHECKS_DIR := build/checks_b0_g1200

.PHONY: checks-g1200 checks-b0-g1200 check-floorplan-g1200 check-floorplan-b0-g1200 \
        compare-pins-g1200 compare-pins-b0-g1200 compare-pins-b0-g1200-b0 \
        checks-grade-own checks-grade-reference image-placement-g1200 image-placement-b0_g1200 \
        image-routed-g1200 image-routed-b0_g1200 signoff-g1200 signoff-b0-g1200 ir-estimate-g1200 sram-drop-g1200

$(eval $(call revision_checks,-g1200,$(G1200)/final.odb,$(G1200)/final.spef,$(G1200)/final.v,$(G1200)/scan_chains.txt,$(G1200_CHECKS_DIR)))
$(eval $(call revision_checks,-b0-g1200,$(B0_G1200)/final.odb,$(B0_G1200)/final.spef,$(B0_G1200)/final.v,$(B0_G1200)/scan_chains.txt,$(B0_G1200_CHECKS_DIR)))

check-port-clocks-g1200 check-port-clocks-b0-g1200: SDC = $(G1200_SDC)

$(G1200)/final.v $(G1200)/final.spef: $(G1200)/final.odb
$(B0_G1200)/final.v $(B0_G1200)/final.spef: $(B0_G1200)/final.odb

checks-g1200: check-floorplan-g1200 compare-pins-g1200
checks-b0-g1200: check-floorplan-b0-g1200 compare-pins-b0-g1200 compare-pins-b0-g1200-b0

# The checks that read the grade's own products (and the base's floorplan),
# and the two that read the base's and B0's final databases, which a split
# release run builds in the folder that REFERENCE_BUILD names
checks-grade-own: $(foreach rev,-g1200 -b0-g1200,check-slvt$(rev) check-port-clocks$(rev) scan-shift$(rev) check-floorplan$(rev)) \
                  compare-pins-b0-g1200
checks-grade-reference: compare-pins-g1200 compare-pins-b0-g1200-b0

REFERENCE_BASE_DB := $(REFERENCE_BUILD)/loach_ptm/final.odb
REFERENCE_B0_DB   := $(REFERENCE_BUILD)/loach_ptm_b0/final.odb

check-floorplan-g1200: $(BUILD)/scan.odb $(G1200)/final.odb
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(BUILD)/scan.odb --placed $(G1200)/final.odb

check-floorplan-b0-g1200: $(BUILD)/scan.odb $(B0_G1200)/final.odb
	openroad -exit -no_init -python scripts/check_floorplan.py --revision b0 \
	  --floorplan $(BUILD)/scan.odb --placed $(B0_G1200)/final.odb

# Every pin of the grade stays where the base has it. The grade's B0 keeps
# every pin of B0, and against the grade it keeps the three edges and the
# notch and moves the south pins 5.40 um north in order.
compare-pins-g1200: $(REFERENCE_BASE_DB) $(G1200)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py --same-outline \
	  --base $(REFERENCE_BASE_DB) --revised $(G1200)/final.odb --report $(G1200)/reports/pins.rpt

compare-pins-b0-g1200: $(G1200)/final.odb $(B0_G1200)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py \
	  --base $(G1200)/final.odb --revised $(B0_G1200)/final.odb --report $(B0_G1200)/reports/pins.rpt

compare-pins-b0-g1200-b0: $(REFERENCE_B0_DB) $(B0_G1200)/final.odb
	openroad -exit -no_init -python scripts/compare_pins.py --same-outline \
	  --base $(REFERENCE_B0_DB) --revised $(B0_G1200)/final.odb --report $(B0_G1200)/reports/pins_b0.rpt

# ----------------------------------------------------------------------------
# Drop estimate at placement
# ----------------------------------------------------------------------------

ir-estimate-g1200: $(G1200)/detail_place.odb
	$(G1200_ENV) $(OPENROAD) flow/ir_estimate.tcl > $(G1200)/logs/ir_estimate.log 2>&1
	grep -A9 "IR report" $(G1200)/logs/ir_estimate.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

image-placement-g1200 image-placement-b0_g1200: image-placement-%: build/loach_ptm_%/final.odb
	@mkdir -p runs/img
	klayout -zz -r scripts/placement_image.py -rd def=build/loach_ptm_$*/final.def -rd lefs=$(PLACEMENT_LEFS) \
	  -rd band=$(B0_BAND_UM) -rd out=runs/img/loach_ptm_$*_placement.png

image-routed-g1200 image-routed-b0_g1200: image-routed-%: build/loach_ptm_%/final.gds
	@mkdir -p runs/img
	klayout -zz -r scripts/routed_image.py -rd gds=build/loach_ptm_$*/final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=runs/img/loach_ptm_$*_routed.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-g1200: $(G1200)/final.gds $(G1200)/final.odb $(G1200)/synth.v $(ECO1_SRC)/applied
	signoff run signoff/loach_ptm_g1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm_g1200

signoff-b0-g1200: $(B0_G1200)/final.gds $(B0_G1200)/final.odb $(G1200)/synth.v $(ECO1_SRC)/applied
	signoff run signoff/loach_ptm_b0_g1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/loach_ptm_b0_g1200

# ----------------------------------------------------------------------------
# Grid under the SRAMs
# ----------------------------------------------------------------------------

# The grid of the base and of the grade on the grade's floorplan, with the
# SRAMs alone drawing 8.4 mW each, their 5 mW and their Liberty power at
# 1.2 GHz
SRAM_DROP_MW  ?= 8.4
SRAM_DROP_DIR := build/sram_drop

sram-drop-g1200: $(G1200)/floorplan.odb
	@for grid in base g1200; do \
	  folder=$(SRAM_DROP_DIR)/$$grid; mkdir -p $$folder; cp $< $$folder/floorplan.odb; \
	  settings=$$([ $$grid = g1200 ] && echo FLOW_SETTINGS=$(G1200_SETTINGS)); \
	  env BUILD_DIR=$$folder PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(G1200_SDC) $$settings \
	    $(OPENROAD) flow/pdn.tcl > $$folder/pdn.log 2>&1 || { tail -5 $$folder/pdn.log; exit 1; }; \
	  BUILD_DIR=$$folder PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DROP_MW=$(SRAM_DROP_MW) \
	    $(OPENROAD) scripts/sram_drop.tcl > $$folder/sram_drop.log 2>&1 || { tail -5 $$folder/sram_drop.log; exit 1; }; \
	  grep -q "Worstcase IR drop" $$folder/sram_drop.log || { echo "sram-drop: no drop report for $$grid"; exit 1; }; \
	  echo "$$grid grid: $$(grep 'Worstcase IR drop' $$folder/sram_drop.log)"; \
	done
