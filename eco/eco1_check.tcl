# ============================================================================
# eco1_check.tcl  Router rule check over an area of a block
# ============================================================================

read_db $::env(CHECK_DATABASE)
drt::check_drc -box $::env(CHECK_AREA) -output_file $::env(CHECK_REPORT) -marker_name eco
