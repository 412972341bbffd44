# ============================================================================
# views.mk  Hand-off views of every routed revision
# ============================================================================

BASE_VIEWS   ?= $(BUILD)/views
B0_VIEWS     ?= $(B0)/views

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_STAGE   ?= final
VIEW_INPUTS  := flow/views.tcl flow/annotated.tcl scripts/write_pin_list.py scripts/check_support.py scripts/clock_latency.tcl \
                $(SESSION) $(SDC_FILES)
VIEW_COPIES  := gds lef v spef

.PHONY: views views-base views-b0 views-eco1 views-b0-eco1 views-g1200 views-b0-g1200 test-check-views test-abstract-outline

# ----------------------------------------------------------------------------
# One session of views.tcl
# ----------------------------------------------------------------------------

# Arguments: build folder, log name, settings. A constraint that matches
# nothing only warns in OpenSTA, so its message fails the view here.
define view_session
@mkdir -p $(1)/logs $(@D)
BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(@D) $(3) \
  $(TIMED) $(OPENROAD) flow/views.tcl > $(1)/logs/$(2).log 2>&1 || { tail -20 $(1)/logs/$(2).log; rm -f $@; exit 1; }
@if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)/logs/$(2).log; then \
  rm -f $@; echo "$(2): the session reported an error or an unmatched constraint"; exit 1; fi
@tail -1 $(1)/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# View set of one revision
# ----------------------------------------------------------------------------

# Arguments: revision, build folder, view folder, view folder of the revision
# whose pin names must match, constraint folder
define view_set
$$(eval $$(call content_stamp_in,$(2),views,$(2)/final.hash $(VIEW_INPUTS) $(wildcard $(5)/*.sdc)))

$(2)/final.v $(2)/final.spef $(2)/final.sdc $(2)/loach_ptm.lef: $(2)/final.odb

$(3)/loach_ptm_%.lib: $(2)/views.hash | $(2)/$(VIEW_STAGE).odb
	$$(call view_session,$(2),views_$$*,SDC_FILE=$(5)/loach_ptm_func.sdc VIEW_CORNER=$$*)

$(3)/loach_ptm_%.sdc: $(2)/views.hash $(5)/loach_ptm_%.sdc | $(2)/$(VIEW_STAGE).odb
	$$(call view_session,$(2),views_$$*_sdc,SDC_FILE=$(5)/loach_ptm_$$*.sdc VIEW_MODE=$$*)

# Clock insertion delay for the chip's tree, one session a corner
$(3)/loach_ptm_latency_%.rpt: $(2)/views.hash | $(2)/final.odb
	@mkdir -p $(2)/logs $$(@D)
	LATENCY_CORNER=$$* LATENCY_DATABASE=$(2)/final.odb LATENCY_SPEF=$(2)/final.spef LATENCY_REPORT=$$@ \
	  BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(5)/loach_ptm_func.sdc \
	  $(OPENROAD) scripts/clock_latency.tcl > $(2)/logs/latency_$$*.log 2>&1 \
	  || { tail -20 $(2)/logs/latency_$$*.log; rm -f $$@; exit 1; }

$(3)/loach_ptm_pins.csv: $(2)/views.hash | $(2)/final.odb
	@mkdir -p $(2)/logs $$(@D)
	openroad -exit -no_init -threads 1 -python scripts/write_pin_list.py --database $(2)/final.odb --output $$@ \
	  > $(2)/logs/views_pins.log 2>&1 || { tail -5 $(2)/logs/views_pins.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/views_pins.log

$(3)/loach_ptm.gds:  $(2)/final.gds
$(3)/loach_ptm.v:    $(2)/final.v
$(3)/loach_ptm.spef: $(2)/final.spef

$(addprefix $(3)/loach_ptm.,$(filter-out lef,$(VIEW_COPIES))):
	@mkdir -p $$(@D)
	cp $$< $$@

# The flow's abstract obstructs the whole bounding box from y = 0, so it is
# cut back to the die polygon here to leave the notch and the B0 band free.
$(3)/loach_ptm.lef: $(2)/loach_ptm.lef $(2)/final.odb scripts/abstract_outline.py scripts/check_support.py
	@mkdir -p $$(@D)
	python3 scripts/abstract_outline.py --lef $$< --def $(2)/final.def --output $$@

views-$(1): $(foreach corner,$(VIEW_CORNERS),$(3)/loach_ptm_$(corner).lib) \
            $(foreach mode,$(VIEW_MODES),$(3)/loach_ptm_$(mode).sdc) \
            $(foreach corner,$(VIEW_CORNERS),$(3)/loach_ptm_latency_$(corner).rpt) \
            $(addprefix $(3)/loach_ptm.,$(VIEW_COPIES)) $(3)/loach_ptm_pins.csv $(2)/final.sdc \
            $(if $(4),$(4)/loach_ptm_pins.csv)
	python3 scripts/check_views.py --views $(3) --corners $(VIEW_CORNERS) --reports $(2)/reports \
	  --final-sdc $(2)/final.sdc $(if $(4),--same-pins $(4)/loach_ptm_pins.csv)
endef

$(eval $(call view_set,base,$(BUILD),$(BASE_VIEWS),,constraints))
$(eval $(call view_set,b0,$(B0),$(B0_VIEWS),$(BASE_VIEWS),constraints))
$(eval $(call view_set,eco1,build/loach_ptm_eco1,build/loach_ptm_eco1/views,$(BASE_VIEWS),constraints))
$(eval $(call view_set,b0-eco1,build/loach_ptm_b0_eco1,build/loach_ptm_b0_eco1/views,$(B0_VIEWS),constraints))
# The grade's pin lists are compared with the base's and B0's, which a split
# release run builds in the folder that REFERENCE_BUILD names
$(eval $(call view_set,g1200,build/loach_ptm_g1200,build/loach_ptm_g1200/views,$(REFERENCE_BUILD)/loach_ptm/views,constraints/g1200))
$(eval $(call view_set,b0-g1200,build/loach_ptm_b0_g1200,build/loach_ptm_b0_g1200/views,$(REFERENCE_BUILD)/loach_ptm_b0/views,constraints/g1200))

# ----------------------------------------------------------------------------
# Hand-off sets
# ----------------------------------------------------------------------------

views: views-base views-b0 views-eco1 views-b0-eco1 views-g1200 views-b0-g1200

test-check-views:
	bash tests/test_check_views.sh

test-abstract-outline: $(BUILD)/loach_ptm.lef $(BUILD)/final.odb
	bash tests/test_abstract_outline.sh $(BUILD)
