# ============================================================================
# config_g1200.mk  ORFS synthesis settings of the 1.2 GHz grade
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE               = $(PROJECT_ROOT)/constraints/g1200/loach_ptm_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833
