# ============================================================================
# reference_pick.tcl  The port budgets' reference register and the worst
#                     hold paths, with the SDC read before or after the SPEF
# ============================================================================

# A diagnostic, not a check. Run from the project's root, for example:
#
#   BUILD_DIR=build/loach_ptm_b0 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   SDC_FILE=constraints/loach_ptm_func.sdc STAGE=final ORDER=sdc-first \
#   openroad -exit -no_init -threads 4 scripts/reference_pick.tcl
#
# It loads SS and FF as the ECO and final stages do, reads the stage's
# database and SPEF, and reads the SDC before the SPEF (ORDER=sdc-first, the
# order of those stages up to run 28) or over it (ORDER=spef-first, as
# flow/annotated.tcl and sign-off do). It prints the register that
# at_mean_arrival picked for each clock, the mean clock arrival at each
# corner and the ten worst hold paths at each corner. A missing file or an
# unknown order stops it.

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set order $::env(ORDER)
set spef  $build_dir/$stage.spef
if {![file exists $spef]} {
  error "$spef is missing"
}
if {$order ni {sdc-first spef-first}} {
  error "ORDER must be sdc-first or spef-first, not '$order'"
}

read_stage $stage
set ::clock_tree_built 1
if {$order eq "spef-first"} {
  read_spef $spef
  read_constraints
  read_spef $spef
} else {
  read_constraints
  read_spef $spef
}

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "reference of $clock: $pin"
}
foreach corner $corners {
  puts [format "mean arrival of clk_core at %s: %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1] {
    puts [format "hold %s %6.1f ps  %s -> %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
