# ============================================================================
# loach_ptm_shift.sdc  1.2 GHz grade, scan shift mode
# ============================================================================

set core_period 833

source [file join [file dirname [info script]] .. loach_ptm_shift.sdc]
