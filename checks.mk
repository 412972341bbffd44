# ============================================================================
# checks.mk  Own layout checks of every revision
# ============================================================================

# The checks read the final views unless a stage from cts on is named, for
# example make checks LAYOUT_STAGE=vt_swap. An earlier stage is timed with
# its own SPEF where the stage wrote one and with parasitics estimated from
# the placement otherwise, and its netlist is written from its database.
# The B0 revision is always checked on its final views.
LAYOUT_STAGE  ?= final
CHECK_THREADS ?= 4
CHECKS_DIR    := build/checks
PORT_CLOCKS   := $(CHECKS_DIR)/port_clocks
B0_CHECKS_DIR := build/checks_b0

CHECK_DB      := $(BUILD)/$(LAYOUT_STAGE).odb
CHECK_SPEF    := $(if $(filter final,$(LAYOUT_STAGE)),$(BUILD)/final.spef,$(wildcard $(BUILD)/$(LAYOUT_STAGE).spef))
CHECK_NETLIST := $(if $(filter final,$(LAYOUT_STAGE)),$(BUILD)/final.v,$(CHECKS_DIR)/$(LAYOUT_STAGE).v)
CHECK_CHAINS  := $(BUILD)/scan_chains.txt
CHECK_ENV      = BUILD_DIR=$(PORT_CLOCKS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=$(SDC)

.PHONY: checks check-slvt check-port-clocks scan-shift test-layout-checks \
        checks-b0 check-slvt-b0 check-port-clocks-b0 scan-shift-b0 check-floorplan-b0 \
        test-checks test-check-slvt test-check-port-clocks test-scan-shift test-check-floorplan-b0

$(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# Netlist of an earlier stage, without taps as in final.v
$(CHECKS_DIR)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_verilog -remove_cells TAPCELL_ASAP7_75t_L $@" > $(@D)/write_$*.tcl
	openroad -exit -no_init $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 || { tail -5 $(@D)/write_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Inputs of each revision
# ----------------------------------------------------------------------------

# Arguments: target suffix, database, SPEF, netlist, chain record and output
# folder. The recipes below read the inputs from these target variables, so
# that both revisions share them and keep their results apart.
define revision_checks
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): CHECK_DB      = $(2)
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): CHECK_SPEF    = $(3)
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): CHECK_NETLIST = $(4)
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): CHECK_CHAINS  = $(5)
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): CHECKS_DIR    = $(6)
check-slvt$(1) check-port-clocks$(1) scan-shift$(1): PORT_CLOCKS   = $(6)/port_clocks

check-slvt$(1):        $(2)
check-port-clocks$(1): $(2) $(3)
scan-shift$(1):        $(4) $(5)

checks$(1): check-slvt$(1) check-port-clocks$(1) scan-shift$(1)
endef

$(eval $(call revision_checks,,$(CHECK_DB),$(CHECK_SPEF),$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECKS_DIR)))
$(eval $(call revision_checks,-b0,$(B0)/final.odb,$(B0)/final.spef,$(B0)/final.v,$(B0)/scan_chains.txt,$(B0_CHECKS_DIR)))

checks: check-floorplan
checks-b0: check-floorplan-b0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-slvt check-slvt-b0 check-slvt-eco1 check-slvt-b0-eco1 check-slvt-g1200 check-slvt-b0-g1200 \
  check-slvt-eco2 check-slvt-b0-eco2 check-slvt-g1200-eco2 check-slvt-b0-g1200-eco2:
	openroad -exit -no_init -python scripts/check_slvt.py --database $(CHECK_DB) 2>&1 | grep -v '^\(OpenROAD\|Features\|This program\|Components\) '

# One session for each corner. The report starts at its database line. A
# session that ends without its verdict or its SRAM clock table fails. The
# tables of the three corners are gathered, sorted by SRAM, in one file.
check-port-clocks check-port-clocks-b0 check-port-clocks-eco1 check-port-clocks-b0-eco1 check-port-clocks-g1200 check-port-clocks-b0-g1200 \
  check-port-clocks-eco2 check-port-clocks-b0-eco2 check-port-clocks-g1200-eco2 check-port-clocks-b0-g1200-eco2:
	@mkdir -p $(PORT_CLOCKS)
	@status=0; \
	for corner in SS TT FF; do \
	  log=$(PORT_CLOCKS)/$$corner.log; \
	  table=$(PORT_CLOCKS)/sram_clocks_$$corner.rpt; \
	  rm -f $$table; \
	  CHECK_DATABASE=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner $(CHECK_ENV) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_port_clocks.tcl > $$log 2>&1; \
	  result=$$?; \
	  awk '/^database /{on = 1} on || /^FAIL port clocks/' $$log; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    grep -q '^FAIL port clocks' $$log || { tail -20 $$log; echo "FAIL port clocks $$corner: exit status $$result"; }; \
	  elif ! grep -q "^PASS port clocks $$corner:" $$log || [ ! -s $$table ]; then \
	    status=1; \
	    echo "FAIL port clocks $$corner: no verdict or no SRAM clock table in $$log"; \
	  fi; \
	done; \
	tables=""; \
	for corner in SS TT FF; do \
	  [ -s $(PORT_CLOCKS)/sram_clocks_$$corner.rpt ] && tables="$$tables $(PORT_CLOCKS)/sram_clocks_$$corner.rpt"; \
	done; \
	if [ -n "$$tables" ]; then \
	  awk 'FNR > 1 || NR == 1' $$tables | { read -r header; echo "$$header"; sort -s -k1,1; } \
	    > $(PORT_CLOCKS)/sram_clocks.rpt; \
	  echo "SRAM clock pins at every corner: $(PORT_CLOCKS)/sram_clocks.rpt"; \
	fi; \
	exit $$status

scan-shift scan-shift-b0 scan-shift-eco1 scan-shift-b0-eco1 scan-shift-g1200 scan-shift-b0-g1200 \
  scan-shift-eco2 scan-shift-b0-eco2 scan-shift-g1200-eco2 scan-shift-b0-g1200-eco2:
	bash scripts/scan_shift.sh --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --build $(CHECKS_DIR)/scan_shift

# The B0 outline, pins and macros are held against the base floorplan, whose
# scan stage also gives the cell area. B0_CHECK_STAGE=place, for example,
# checks an earlier stage of the refit.
B0_CHECK_STAGE ?= final

check-floorplan-b0: $(BUILD)/scan.odb $(B0)/$(B0_CHECK_STAGE).odb
	openroad -exit -no_init -python scripts/check_floorplan.py --revision b0 \
	  --floorplan $(BUILD)/scan.odb --placed $(B0)/$(B0_CHECK_STAGE).odb

# ----------------------------------------------------------------------------
# Tests of the checks
# ----------------------------------------------------------------------------

test-check-slvt: $(CHECK_DB)
	bash tests/test_check_slvt.sh $(CHECK_DB) $(CHECKS_DIR)/test_slvt

# The database of the scan_stitch stage stands for one without a clock tree.
test-check-port-clocks: $(CHECK_DB) $(CHECK_SPEF) $(BUILD)/scan_stitch.odb
	FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) bash tests/test_check_port_clocks.sh $(CHECK_DB) "$(CHECK_SPEF)" \
	  $(CHECKS_DIR)/test_port_clocks $(BUILD)/scan_stitch.odb

test-scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	bash tests/test_scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/test_scan_shift

test-checks: test-check-slvt test-check-port-clocks test-scan-shift

# Every test of the own checks that needs a routed block, both revisions
test-layout-checks: test-checks test-check-floorplan test-check-floorplan-b0 test-compare-pins \
                    test-abstract-outline

# The base's final database, raised by 19 rows, stands for a short band.
test-check-floorplan-b0: $(BUILD)/scan.odb $(BUILD)/final.odb $(B0)/final.odb
	bash tests/test_check_floorplan_b0.sh $(B0)/final.odb
