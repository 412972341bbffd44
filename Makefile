# ============================================================================
# Makefile  Loach-PTM implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow

BUILD     := build/loach_ptm
B0        := build/loach_ptm_b0

# Build folder whose base and B0 the grade's pin and view comparisons read.
# It is this checkout's own unless a release run is split in two make targets
# in two folders (make signoff-release11, make signoff-grade): the grade's
# folder then names the other one, for example
# make checks-grade-reference REFERENCE_BUILD=/path/to/other/build.
REFERENCE_BUILD ?= build
LOGS      := $(BUILD)/logs
RTL       := $(sort $(wildcard rtl/*.sv))
SDC       := constraints/loach_ptm_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SESSION   := flow/session.tcl

OPENROAD  := openroad -exit -no_init -threads $(THREADS)
STAGE_ENV := BUILD_DIR=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=$(SDC)
TIMED     := /usr/bin/time -f "wall %e s, peak %M kB"

.PHONY: all synth floorplan pdn scan place scan_stitch cts vt_swap route eco final gds layout \
        flow-ci check-floorplan test-check-floorplan image image-routed image-placement path-skew ir-estimate ir-final FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, whatever their
# dates, because the checkout is laid anew while build/ is kept.
define content_stamp_in
$(1)/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Stamps of the place and route stages of one revision. Arguments: build
# folder, constraint files.
define flow_stamps
$(eval $(call content_stamp_in,$(1),floorplan,$(1)/synth.hash flow/floorplan.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),pdn,$(1)/floorplan.hash flow/pdn.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),scan,$(1)/pdn.hash flow/scan.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),global_place,$(1)/scan.hash flow/global_place.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),repair_place,$(1)/global_place.hash flow/repair_place.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),detail_place,$(1)/repair_place.hash flow/detail_place.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),scan_stitch,$(1)/detail_place.hash flow/scan_stitch.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),cts,$(1)/scan_stitch.hash flow/cts.tcl flow/clock_leaves.tcl scripts/path_skew.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),vt_swap,$(1)/cts.hash flow/vt_swap.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),global_route,$(1)/vt_swap.hash flow/global_route.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),detail_route,$(1)/global_route.hash flow/detail_route.tcl flow/annotated.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),eco,$(1)/detail_route.hash flow/eco.tcl flow/annotated.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),final,$(1)/eco.hash flow/final.tcl flow/annotated.tcl $(SESSION) $(2)))
$(eval $(call content_stamp_in,$(1),gds,$(1)/final.hash flow/gds_wires.py flow/gds_patch.py))
endef

$(eval $(call content_stamp_in,$(BUILD),synth,$(RTL) flow/config.mk))
$(eval $(call flow_stamps,$(BUILD),$(SDC_FILES)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Arguments: build folder, configuration, source files in place of the
# configuration's own.
define synth_rule
$(1)/synth.v: $(1)/synth.hash
	@mkdir -p $(1)/logs $(1)/reports
	rm -rf $(1)/orfs
	$(TIMED) $$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(2) \
	  WORK_HOME=$(CURDIR)/$(1)/orfs NUM_CORES=$(THREADS) $(if $(3),VERILOG_FILES="$(addprefix $(CURDIR)/,$(3))") \
	  $(CURDIR)/$(1)/orfs/results/asap7/loach_ptm/base/1_2_yosys.v > $(1)/logs/synth.log 2>&1
	cp $(1)/orfs/results/asap7/loach_ptm/base/1_2_yosys.v $$@
	cp $(1)/orfs/reports/asap7/loach_ptm/base/synth_stat.txt $(1)/reports/synth_stat.txt
endef

$(eval $(call synth_rule,$(BUILD),flow/config.mk))

synth: $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before, which is built first but
# whose date is not compared. A constraint that matches nothing only warns
# in OpenSTA, so its message fails the stage here. Arguments: build folder,
# stage, script, database read, environment.
define stage_rule
$(1)/$(2).odb: $(1)/$(2).hash | $(4)
	@mkdir -p $(1)/logs
	$(5) $(TIMED) $(OPENROAD) $(3) > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)/logs/$(2).log; then \
	  rm -f $$@; echo "$(2): a constraint matches nothing"; exit 1; fi
	@tail -1 $(1)/logs/$(2).log
endef

# The place and route stages of one revision. Arguments: build folder,
# environment.
define flow_stages
$(call stage_rule,$(1),floorplan,flow/floorplan.tcl,$(1)/synth.v,$(2))
$(call stage_rule,$(1),pdn,flow/pdn.tcl,$(1)/floorplan.odb,$(2))
$(call stage_rule,$(1),scan,flow/scan.tcl,$(1)/pdn.odb,$(2))
$(call stage_rule,$(1),global_place,flow/global_place.tcl,$(1)/scan.odb,$(2))
$(call stage_rule,$(1),repair_place,flow/repair_place.tcl,$(1)/global_place.odb,$(2))
$(call stage_rule,$(1),detail_place,flow/detail_place.tcl,$(1)/repair_place.odb,$(2))
$(call stage_rule,$(1),scan_stitch,flow/scan_stitch.tcl,$(1)/detail_place.odb,$(2))
$(call stage_rule,$(1),cts,flow/cts.tcl,$(1)/scan_stitch.odb,$(2))
$(call stage_rule,$(1),vt_swap,flow/vt_swap.tcl,$(1)/cts.odb,$(2))
$(call stage_rule,$(1),global_route,flow/global_route.tcl,$(1)/vt_swap.odb,$(2))
$(call stage_rule,$(1),detail_route,flow/detail_route.tcl,$(1)/global_route.odb,$(2))
$(call stage_rule,$(1),eco,flow/eco.tcl,$(1)/detail_route.odb,$(2))
$(call stage_rule,$(1),final,flow/final.tcl,$(1)/eco.odb,$(2))

# The scan stitch stage writes the chain record, and the clock tree stage
# writes it again when it stitches the chains in leaf order. A rule that
# copies the record must wait for the second: with -j 2, run 18's B0 took
# the first, and its final stage failed on the chain trace.
$(1)/scan_chains.txt: $(1)/cts.odb
endef

$(eval $(call flow_stages,$(BUILD),$(STAGE_ENV)))

floorplan:   $(BUILD)/floorplan.odb
pdn:         $(BUILD)/pdn.odb
scan:        $(BUILD)/scan.odb
place:       $(BUILD)/detail_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
cts:         $(BUILD)/cts.odb
vt_swap:     $(BUILD)/vt_swap.odb
route:       $(BUILD)/detail_route.odb
eco:         $(BUILD)/eco.odb
final:       $(BUILD)/final.odb
gds:         $(BUILD)/final.gds
layout:      $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEF files of its technology relative to the DEF's own
# folder, and a DEF streamed from elsewhere loses its vias with a warning
# only, so the technology file is written next to the DEF. The SRAM has no
# layout and stays an empty cell. KLayout also ends a path whose last segment
# is shorter than its width without the extension that the database gives,
# so the database's wire rectangles are drawn into the GDS once more.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

define gds_rule
$(1)/final.gds: $(1)/gds.hash | $(1)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=loach_ptm \
	  -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; rm -f $$@; exit 1; }
	@if grep -E '^\[ERROR\]|Cannot determine|not found|[Uu]nable to|[Nn]o such file' $(1)/logs/gds.log; then \
	  rm -f $$@; echo "gds: a via, a cell or a file is missing"; exit 1; fi
	openroad -exit -no_init -python flow/gds_wires.py $(1)/final.odb $(1)/wires.txt \
	  > $(1)/logs/gds_wires.log 2>&1 || { tail -5 $(1)/logs/gds_wires.log; rm -f $$@; exit 1; }
	klayout -zz -r flow/gds_patch.py -rd gds=$$@ -rd wires=$(1)/wires.txt \
	  > $(1)/logs/gds_patch.log 2>&1 || { tail -5 $(1)/logs/gds_patch.log; rm -f $$@; exit 1; }
	@tail -1 $(1)/logs/gds_patch.log
endef

$(eval $(call gds_rule,$(BUILD)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= global_place

check-floorplan: $(BUILD)/scan.odb $(BUILD)/$(CHECK_STAGE).odb
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(BUILD)/scan.odb --placed $(BUILD)/$(CHECK_STAGE).odb

test-check-floorplan: $(BUILD)/scan.odb $(BUILD)/global_place.odb
	bash tests/test_check_floorplan.sh

flow-ci: $(BUILD)/global_place.odb
	$(MAKE) check-floorplan CHECK_STAGE=global_place
	$(MAKE) test-check-floorplan

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

ir-estimate: $(BUILD)/detail_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/ir_estimate.tcl > $(LOGS)/ir_estimate.log 2>&1
	grep -A9 "IR report" $(LOGS)/ir_estimate.log

ir-final: $(BUILD)/final.odb
	$(STAGE_ENV) IR_STAGE=final $(OPENROAD) flow/ir_estimate.tcl > $(LOGS)/ir_final.log 2>&1
	grep -A9 "IR report" $(LOGS)/ir_final.log

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$\
        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$\
        $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

image: $(BUILD)/detail_place.odb
	@mkdir -p runs/img
	klayout -zz -r flow/image.py -rd placed=$(BUILD)/detail_place.def \
	  -rd lefs=$(LEFS) -rd out=runs/img/loach_ptm_placed.png

image-routed: $(BUILD)/final.gds
	@mkdir -p runs/img
	klayout -zz -r scripts/routed_image.py -rd gds=$(BUILD)/final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=runs/img/loach_ptm_routed.png

# ----------------------------------------------------------------------------
# Skew on the worst setup paths
# ----------------------------------------------------------------------------

# The share of the period that clock skew takes on the ten worst clk_core
# setup paths at SS, at the clock tree stage (placement estimate) and on the
# final database with its SPEF
path-skew: $(BUILD)/reports/path_skew_cts.rpt $(BUILD)/reports/path_skew_final.rpt

$(BUILD)/reports/path_skew_cts.rpt: $(BUILD)/cts.hash scripts/path_skew.tcl | $(BUILD)/cts.odb
	PATH_SKEW_DATABASE=$(BUILD)/cts.odb PATH_SKEW_SPEF= PATH_SKEW_REPORT=$@ $(STAGE_ENV) \
	  $(OPENROAD) scripts/path_skew.tcl > $(LOGS)/path_skew_cts.log 2>&1 || { tail -5 $(LOGS)/path_skew_cts.log; rm -f $@; exit 1; }
	@cat $@

$(BUILD)/reports/path_skew_final.rpt: $(BUILD)/final.hash scripts/path_skew.tcl | $(BUILD)/final.odb
	PATH_SKEW_DATABASE=$(BUILD)/final.odb PATH_SKEW_SPEF=$(BUILD)/final.spef PATH_SKEW_REPORT=$@ $(STAGE_ENV) \
	  $(OPENROAD) scripts/path_skew.tcl > $(LOGS)/path_skew_final.log 2>&1 || { tail -5 $(LOGS)/path_skew_final.log; rm -f $@; exit 1; }
	@cat $@

# Final placement coloured by chain and unit, with the notch and the B0 band
# of 20 rows of 0.27 um (flow/floorplan.tcl)
PLACEMENT_LEFS := $(LEFS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
B0_BAND_UM     := 5.4

image-placement: $(BUILD)/final.odb
	@mkdir -p runs/img
	klayout -zz -r scripts/placement_image.py -rd def=$(BUILD)/final.def -rd lefs=$(PLACEMENT_LEFS) \
	  -rd band=$(B0_BAND_UM) -rd out=runs/img/loach_ptm_placement.png

include b0.mk
include tests.mk
include checks.mk
include views.mk
include eco1.mk
include g1200.mk
include eco2.mk
