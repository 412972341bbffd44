# ============================================================================
# loach_ptm_func.sdc  1.2 GHz grade, functional mode
# ============================================================================

set core_period 833

source [file join [file dirname [info script]] .. loach_ptm_func.sdc]
