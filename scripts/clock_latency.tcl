# ============================================================================
# clock_latency.tcl  Clock insertion delay of a routed revision
# ============================================================================

# One corner per session, as for the views. The latency of a clock pin is
# taken midway between its early and late arrival, as the constraints
# measure the port budgets.
set corner   $::env(LATENCY_CORNER)
set corners  [list $corner]
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]

read_db $::env(LATENCY_DATABASE)
set ::clock_tree_built 1
read_constraints
read_spef $::env(LATENCY_SPEF)
sta::worst_slack_cmd max

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}

proc arrival_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Registers and SRAMs by clock
# ----------------------------------------------------------------------------

set channel [open $::env(LATENCY_REPORT) w]
puts $channel [format "%-10s %-10s %-10s %6s %8s %8s %8s" corner clock sinks count mean min max]
foreach clock {clk_core clk_reg} {
  set groups [dict create registers {} SRAMs {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "SRAMs" : "registers"}]
    dict lappend groups $kind [expr {([arrival_ps $pin arrival_min_rise] + [arrival_ps $pin arrival_max_rise]) / 2}]
  }
  dict for {kind values} $groups {
    if {![llength $values]} {
      continue
    }
    puts $channel [format "%-10s %-10s %-10s %6d %8.1f %8.1f %8.1f" $corner $clock $kind [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $channel
puts [exec cat $::env(LATENCY_REPORT)]
