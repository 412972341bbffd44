# ============================================================================
# detail_place.tcl  Legal placement of every cell
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

read_stage repair_place
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def

report_stage detail_place placement
