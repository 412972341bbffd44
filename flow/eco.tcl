# ============================================================================
# eco.tcl  Last timing and routing repair on the routed block
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] annotated.tcl]

read_stage detail_route
set ::clock_tree_built 1

set block [ord::get_db_block]

proc extract {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# As in the global route stage, a failed legalisation inside the resizer is
# passed over and the stage legalises with a wider reach.
proc run_repair {args} {
  if {[catch {uplevel 1 $args} message] && ![string match *DPL-0036* $message]} {
    error $message
  }
}

proc router_violations {file} {
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, and this
# stage writes its database even when it repairs nothing. The detailed route
# stage's own SPEF, extracted from the same wires, is read instead, and the
# constraints over it.
read_constraints_on $build_dir/detail_route.spef

set setup_misses [sta::endpoint_violation_count max]
set hold_misses  [sta::endpoint_violation_count min]
set slew_misses  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set drc_misses   [router_violations $report_dir/detail_route_drc.rpt]
puts "before the ECO: $setup_misses setup, $hold_misses hold, $slew_misses slew or load, $drc_misses router violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$setup_misses || $hold_misses || $slew_misses} {
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  run_repair repair_design
  run_repair repair_timing -setup -repair_tns 100
  run_repair repair_timing -hold -hold_margin 5

  # Cells that the repair left alone are locked, so that only new and
  # resized cells move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A detailed route over the old wires, with only the touched nets cleared,
  # broke nets that the repair had not touched and then crashed
  # ("checkConnectivity break"). Every signal and clock net therefore loses
  # its wires, and the whole block is routed again on its global routes.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "nets rerouted: $rerouted"
  global_route -end_incremental
  global_connect
}

set changed [expr {$setup_misses || $hold_misses || $slew_misses || $drc_misses}]
if {$changed} {
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
  set drc_misses [router_violations $report_dir/eco_drc.rpt]
} else {
  puts "nothing to repair"
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build_dir/eco.odb

if {$changed} {
  extract eco
}

report_stage eco extracted

set channel [open $report_dir/eco.rpt a]
puts $channel [format "\n%-28s %d setup, %d hold, %d slew or load" "misses before the ECO" \
  $setup_misses $hold_misses $slew_misses]
puts $channel [format "%-28s %d" "router violations" $drc_misses]
close $channel
