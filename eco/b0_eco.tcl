# ============================================================================
# b0_eco.tcl  Base ECO stage, then SLVT twins on short paths
# ============================================================================

source [file join [file dirname [info script]] .. flow eco.tcl]

# ----------------------------------------------------------------------------
# SLVT twins
# ----------------------------------------------------------------------------

# The repair and new routes of the ECO stage left a path of the compressed
# part 1.8 ps short at SS. An SLVT twin has the footprint and pins of its
# LVT cell, so the routed wires stay as they are. Every LVT data cell on a
# path with less than the guard band of setup slack takes its twin, as in the
# Vt stage of the base, and flops, clock gates and the clock tree keep their
# flavour.
set guard 10
set db    [ord::get_db]
set swaps {}
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
while 1 {
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $guard] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} {
        continue
      }
      set master_name [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_L $master_name] || [regexp {^(SDF|DFF|ICG|TIE|TAP)} $master_name]} {
        continue
      }
      set twin [$db findMaster [regsub {_L$} $master_name _SL]]
      if {$twin eq "NULL"} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      $inst swapMaster $twin
      lappend swaps [list [$inst getName] [$twin getName]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "SLVT twins: %d cells, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [llength $swaps] $start_setup $setup $start_hold $hold]
if {$hold < 0} {
  error "the SLVT twins break hold: $hold ps"
}

# Extraction after a repair drops the router's patches from the wires in
# memory, and a database written from here broke 25,000 spacing and via
# rules. The twins go into the ECO stage's own database, read afresh.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/eco.odb
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
  lassign $swap name master
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build_dir/eco.odb

set channel [open $report_dir/eco.rpt a]
puts $channel [format "%-28s %d" "cells swapped to SLVT" [llength $swaps]]
puts $channel [format "%-28s %.1f ps, %.1f ps" "setup, hold after the swaps" $setup $hold]
close $channel
