# ============================================================================
# vt_swap.tcl  SLVT twins on the worst setup paths
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] session.tcl]

read_stage cts
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

# The share counts every standard cell but the taps and the fill. The stage
# stops 2 points short of the specification's 28%, which leaves the later
# repairs room to size an SLVT cell without crossing the cap.
set cap 0.26

proc vt_counts {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  return [list $cells $fast]
}

lassign [vt_counts] cells fast
set limit [expr {int($cap * $cells)}]
set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# ----------------------------------------------------------------------------
# Swaps by slack
# ----------------------------------------------------------------------------

# Every LVT data cell on a path with less than the guard band of setup slack
# at the slow corner takes its SLVT twin of the same footprint, worst path
# first. The global route cost the worst paths about 40 ps against the
# placement estimate, and the guard is twice that. Flops, clock gates and
# the clock tree keep their flavour, so that the tree and the hold repair of
# the clock tree stage stand.
set guard  80
set swaps  0
set rounds 0
set done   0
while {!$done && $fast < $limit} {
  incr rounds
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $guard]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} {
        continue
      }
      set master_name [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_L $master_name]
          || [regexp {^(SDF|DFF|ICG|TIE|TAP)} $master_name]} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      set twin [$db findMaster [regsub {_L$} $master_name _SL]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr fast
      incr swaps
      incr changed
      if {$fast >= $limit} {
        break
      }
    }
    if {$fast >= $limit} {
      break
    }
  }
  if {!$changed} {
    set done 1
  }
}

set share [expr {100.0 * $fast / $cells}]
puts [format "SLVT cells: %d of %d (%.2f%%) after %d rounds" $fast $cells $share $rounds]

# ----------------------------------------------------------------------------
# Hold after the swaps
# ----------------------------------------------------------------------------

# The faster cells shorten some hold paths at the fast corner. The repair
# uses LVT buffers alone.
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

detailed_placement
check_placement -verbose

write_db $build_dir/vt_swap.odb

report_stage vt_swap placement

set channel [open $report_dir/vt_swap.rpt a]
puts $channel [format "\n%-28s %d" "cells swapped to SLVT" $swaps]
puts $channel [format "%-28s %d of %d, %.2f%%" "SLVT share" $fast $cells $share]
puts $channel [format "%-28s %.1f ps, %.1f ps" "setup WNS, TNS before" $start_slack $start_tns]
puts $channel [format "%-28s %d" "hold buffers" $hold_buffers]
close $channel
