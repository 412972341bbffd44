# ============================================================================
# rank_tree_probe.tcl  Probe: registers of neighbouring predistorter ranks
#                      joined below the root of their lane's tree
# ============================================================================

# Reads a clock tree stage database (PROBE_DATABASE) and times it at SS and
# FF with the placement estimate. Then, in each lane, the registers of the
# ranks named in PROBE_RANKS are joined below one new buffer, and the same
# figures are read again. Nothing is repaired: the difference is the tree's
# alone. PROBE_MODE chooses how:
#   leaves  every leaf buffer that clocks a register of the ranks hangs on
#           the new buffer (join_rank_leaves, scripts/rank_tree.tcl, as the
#           judgement run of make rank-tree-judge-g1200 does it)
#   tree    the ranks' registers leave their leaves, the tree builder builds
#           a tree of their own below the new buffer, and that buffer is
#           tapped from the lane's tree (own_leaves)
# The report goes to PROBE_REPORT, and the database to PROBE_OUTPUT when
# that is set. Environment as for a stage: BUILD_DIR (reports), PLATFORM_DIR,
# SDC_FILE, FLOW_SETTINGS.

set corners {SS FF}
source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow clock_leaves.tcl]
source [file join [file dirname [info script]] rank_tree.tcl]
source [file join [file dirname [info script]] path_skew.tcl]

foreach name {PROBE_DATABASE PROBE_REPORT PROBE_RANKS PROBE_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rank_tree_probe: $name is not set"
  }
}
set ranks $::env(PROBE_RANKS)
set mode  $::env(PROBE_MODE)
if {$mode ni {leaves tree}} {
  error "rank_tree_probe: PROBE_MODE $mode is neither leaves nor tree"
}

read_db $::env(PROBE_DATABASE)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set report {}

proc figures {label} {
  global report
  lappend report $label
  lappend report [format "  worst setup slack at SS    %7.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend report [format "  total negative slack       %7.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend report [format "  setup violations           %7d" [sta::endpoint_violation_count max]]
  lappend report [format "  worst hold slack, SS, FF   %7.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend report [format "  hold violations            %7d" [sta::endpoint_violation_count min]]
  lappend report "  skew on the ten worst clk_core setup paths (ps, scripts/path_skew.tcl):"
  foreach line [path_skew_lines] {
    if {[string match "mean skew*" $line] || [string match "*start -> end" $line]} {
      lappend report "    [string range $line 0 70]"
    } else {
      lappend report "    [string range $line 0 70]  [lindex $line end-2] -> [lindex $line end]"
    }
  }
  lappend report ""
}

figures "Tree as built ($::env(PROBE_DATABASE))"

if {$mode eq "leaves"} {
  set joined [join_rank_leaves $ranks {}]
} else {
  lassign [rank_leaf_groups $ranks] groups registers
  if {!$registers} {
    error "rank_tree_probe: no register of the ranks $ranks found"
  }
  lassign [register_latencies clk_core] latencies means
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set sub_roots {}
  set tree_groups [dict create]
  set index 0
  dict for {key members} $groups {
    lassign $key clock root_name chain lane
    set buffer [odb::dbInst_create $block $master rank_root_buffer_$index]
    set net [odb::dbNet_create $block rank_root_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [$block findNet $root_name]
    set points {}
    set pins {}
    foreach member $members {
      set leaf [[lindex $member 0] getInst]
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach iterm [$leaf_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
            && [regexp {\.predistort\.([a-z_]+)\\?\[} [$inst getName] -> rank] && $rank in $ranks} {
          $iterm disconnect
          $iterm connect $net
          lappend points [$inst getLocation]
          lappend pins [rank_clock_pin $inst]
        }
      }
      if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
      }
    }
    $buffer setLocation {*}[center $points]
    $buffer setPlacementStatus PLACED
    lappend sub_roots [$net getName]
    dict set tree_groups $key [list [list [$buffer findITerm A] $pins]]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  # Dummy loads are left out: with them the tree builder stopped with a
  # segmentation fault in insertDummyCell on these nets.
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -dont_use_dummy_load -clk_nets $sub_roots
  set joined [concat [list "Ranks $ranks, $registers registers, a tree of their own in each lane"] \
    [own_leaves $tree_groups [dict create clk_core $means] rank_clock 90e-12 mean 3e-12 {}]]
}

foreach line $joined {
  lappend report "  $line"
}
lappend report ""
figures "Tree with the ranks joined ($mode)"

if {[info exists ::env(PROBE_OUTPUT)] && $::env(PROBE_OUTPUT) ne ""} {
  write_db $::env(PROBE_OUTPUT)
}

set channel [open $::env(PROBE_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
