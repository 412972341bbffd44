# ============================================================================
# repair_place.tcl  Port buffers, electrical and setup repair
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

read_stage global_place
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports skips the inputs under case analysis, so the two scan mode
# pins get their buffer by hand. insert_buffer crashes without its names.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100

global_connect
check_supplies

write_db $build_dir/repair_place.odb

report_stage repair_place placement
