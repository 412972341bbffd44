# ============================================================================
# detail_route.tcl  Detailed routing on M2 to M7
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] annotated.tcl]

read_stage global_route
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $report_dir/detail_route_drc.rpt \
  -output_maze $build_dir/detail_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF carries no antenna rules, so no repair follows.
check_antennas

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# The router's patches are lost in extraction, so the database is written
# first.
write_db $build_dir/detail_route.odb

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
read_constraints_on $build_dir/detail_route.spef

report_stage detail_route extracted

set violations 0
set channel [open $report_dir/detail_route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $channel
set channel [open $report_dir/detail_route.rpt a]
puts $channel [format "\n%-28s %d" "router violations" $violations]
close $channel
