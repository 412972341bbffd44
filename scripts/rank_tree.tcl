# ============================================================================
# rank_tree.tcl  Leaves of neighbouring predistorter ranks joined below the
#                root of their lane's tree
# ============================================================================

# Sourced by the rank tree probe (rank_tree_probe.tcl) and by the judgement
# run's clock tree stage (rank_tree_judge.patch), after clock_leaves.tcl and
# once the clock is propagated; the flow itself does not use it. The tree
# builder clusters registers by place, so a path from one predistorter rank
# to the next can launch and capture on leaves whose clock paths part at
# the root buffer of the lane's tree, and the derate of everything below
# that buffer then counts against the path. Here every leaf buffer that
# clocks a register of the named ranks is hung, lane by lane, on one new
# buffer, fed from the lane's tree where it brings the group's registers
# nearest the clock's mean (own_leaves). Paths between those ranks then part
# below the new buffer. The leaves keep their other registers.

# Name of a register's clock pin as the timer gives it
proc rank_clock_pin {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]/CLK
}

# Groups for own_leaves, one for each lane, and the number of registers
proc rank_leaf_groups {ranks} {
  set groups [dict create]
  set seen [dict create]
  set registers 0
  foreach rank $ranks {
    foreach cell [get_cells -quiet "chain_slice?*?.lane_slice?*?.lane.predistort.${rank}?*?*"] {
      set pattern {^chain_slice\[(\d+)\]\.lane_slice\[(\d+)\]\.lane\.predistort\.([a-z_]+)\[}
      if {![regexp $pattern [get_full_name $cell] -> chain lane name] || $name ne $rank} {
        continue
      }
      set flop [sta::sta_to_db_inst $cell]
      if {![regexp {^(SDFH|DFF)} [[$flop getMaster] getName]]} {
        continue
      }
      incr registers
      set leaf_net [[$flop findITerm CLK] getNet]
      set leaf [net_driver $leaf_net]
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [dict exists $seen [$leaf getName]]} {
        continue
      }
      dict set seen [$leaf getName] 1
      set pins {}
      foreach iterm [$leaf_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
          lappend pins [rank_clock_pin $inst]
        }
      }
      set root [tree_root [[$leaf findITerm A] getNet]]
      dict lappend groups [list clk_core [$root getName] $chain $lane] [list [$leaf findITerm A] $pins]
    }
  }
  return [list $groups $registers]
}

# Joins the leaves of the named ranks and returns report lines
proc join_rank_leaves {ranks place_args} {
  lassign [rank_leaf_groups $ranks] groups registers
  if {!$registers || ![dict size $groups]} {
    error "join_rank_leaves: no register of the ranks $ranks found"
  }
  set lines [list "Ranks $ranks, $registers registers, one group a lane"]
  dict for {key members} $groups {
    set xs {}
    set ys {}
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    lappend lines [format "chain %s lane %s: %d leaf buffers over %.1f x %.1f um" [lindex $key 2] [lindex $key 3] \
      [llength $members] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  lassign [register_latencies clk_core] latencies means
  return [concat $lines [own_leaves $groups [dict create clk_core $means] rank_clock 60e-12 mean 3e-12 $place_args]]
}
