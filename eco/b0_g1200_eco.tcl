# ============================================================================
# b0_g1200_eco.tcl  ECO stage of the grade's B0: B0's ECO stage without the
#                   resizer's setup repair
# ============================================================================

# The resizer's setup repair on a routed database builds the tree of each
# net that it changes from the global routes. On the grade's B0 it stopped at
# the first such net with RSZ-0074 (the route reached one of the net's three
# loads), with the buffering moves left out and with every net routed
# globally again as well (runs 35 and 36). The setup misses that this stage
# meets are a few picoseconds on a handful of endpoints, which the SLVT twins
# of eco/b0_eco.tcl close without touching a wire: every LVT data cell on a
# path with less than 10 ps of slack takes its twin, and the stage then
# reports setup and hold. Hold, slew and load are repaired as in B0. Every
# other revision runs its ECO stage unchanged.

rename repair_timing resizer_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "setup repair by the resizer left out: the SLVT twins close setup"
    return
  }
  uplevel 1 [list resizer_repair_timing {*}$args]
}

source [file join [file dirname [info script]] b0_eco.tcl]
