# ============================================================================
# b0_place.tcl  Legal placement and repair of the B0 refit
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]

read_stage pdn
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

global_connect
check_supplies

estimate_parasitics -placement
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "legal placement: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Clock nets and timing at both corners
# ----------------------------------------------------------------------------

# The tree keeps its buffers and sinks. Clock wires that the move stretched
# get repeaters, and the rest is sizing and buffering.
repair_clock_nets
estimate_parasitics -placement

# Repair skips nets held by case analysis, and no later stage repairs the
# scan enable tree, whose far ends the move stretched to 520 ps of slew at
# global route. The hold is lifted for this repair, as in the scan stitch
# stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement -max_displacement {60 60}

# The scan enable nets of chain 0 now run in the strip under its SRAMs, where
# the global routes of one such net read 343 ps of slew against the limit
# of 320, while the placement estimate had read under 256. The tree is
# repaired once more on global routes, again with the case analysis lifted.
# The global route stage routes the block afresh.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement -max_displacement {60 60}
check_placement -verbose

write_db $build_dir/place.odb

report_stage place placement
report_clock_skew -digits 1

set channel [open $report_dir/place.rpt a]
puts $channel [format "\n%-28s %.1f ps, %.1f ps" "legal setup, hold slack" $start_setup $start_hold]
puts $channel [format "%-28s %d" "hold buffers" $hold_buffers]
close $channel
