# ============================================================================
# config.mk  ORFS synthesis settings for loach_ptm
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = loach_ptm
export DESIGN_NICKNAME = loach_ptm
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/loach_ptm_func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# LVT only. SLVT is offered later by the Vt stage alone, so that no tool
# spends the SLVT share of the specification on its own.
export ASAP7_USE_VT = LVT
export CORNER        = WC

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is held
# back. The platform assigns this list after this file is read, hence the
# override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flat. A trial that kept every module boundary came out 54% larger.
export SYNTH_HIERARCHICAL = 0

# The stock FAx1/HAxp5 adder map and Yosys's own ABC pass give slow carry
# chains at this size, so both are left out. The flow's ABC pass then maps
# the whole design, and its area script is the one that maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

export ABC_CLOCK_PERIOD_IN_PS = 941
