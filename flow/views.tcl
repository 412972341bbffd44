# ============================================================================
# views.tcl  Liberty and mode constraint views of the routed block
# ============================================================================

set stage    [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# A mode's constraints are written from the routed database in a session set
# up as the final stage's. The port budgets then name the reference register
# that this layout gives, and the written file needs neither the sign-off
# helpers nor a clock tree to be read.
if {[info exists ::env(VIEW_MODE)]} {
  set mode     $::env(VIEW_MODE)
  set corners  {SS FF}
  set flavours {LVT SLVT}
  source [file join [file dirname [info script]] session.tcl]
  source [file join [file dirname [info script]] annotated.tcl]

  read_stage $stage
  set ::clock_tree_built 1
  if {[file exists $build_dir/$stage.spef]} {
    read_constraints_on $build_dir/$stage.spef
  } elseif {$stage eq "final"} {
    error "$build_dir/final.spef is missing"
  } else {
    read_constraints
  }
  write_sdc -no_timestamp $view_dir/loach_ptm_$mode.sdc
  puts "view: $view_dir/loach_ptm_$mode.sdc"
  exit
}

# ----------------------------------------------------------------------------
# Session of one corner
# ----------------------------------------------------------------------------

# One corner per session. With several corners loaded, write_timing_model
# gives every view the clock-to-output of the slowest.
set corner   $::env(VIEW_CORNER)
set corners  [list $corner]
set flavours {LVT SLVT}
source [file join [file dirname [info script]] session.tcl]

read_stage $stage
set ::clock_tree_built 1
set ::timing_model 1
read_constraints

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

# write_timing_model times the clock port's driving cell into every arc,
# although the parent drives the port from its own tree. The constraints
# leave the port drivers out while ::timing_model is set.
set written [file join $view_dir loach_ptm_$corner.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
file delete $written
if {$drivers} {
  error "the constraints set $drivers driving cells with ::timing_model set"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one extraction corner, so every view reads the same SPEF. An
# earlier stage without one is estimated, for trials only.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} elseif {$stage eq "final"} {
  error "$spef is missing"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Nothing may be timed between read_spef and write_timing_model. A report in
# between made every clock-to-output arc of the slow view about 27 ps later
# than flat timing. Note also that the view leaves out the 5% derates of the
# constraints, so its arcs are nominal delays.
write_timing_model -library_name loach_ptm_$corner -cell_name loach_ptm $view_dir/loach_ptm_$corner.lib
puts "view: $view_dir/loach_ptm_$corner.lib"

# ----------------------------------------------------------------------------
# Flat reference
# ----------------------------------------------------------------------------

# One amplitude line timed flat without derates, for the check of the views
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
set port     {dac_ch0_therm0[0]}
set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
set arrival  [get_property [lindex [get_property $path_end points] end] arrival]
set channel [open $report_dir/views_$corner.rpt w]
puts $channel [format "%-28s %s" "flat clock to output" "$port $arrival"]
close $channel
puts "flat clock to output: $port $arrival ps"
