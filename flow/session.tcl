# ============================================================================
# session.tcl  Libraries, constraints and reports shared by every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports

file mkdir $report_dir

# Settings of a speed grade, read by every stage of that grade
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The stages up to detailed placement time the slow corner in LVT alone. A
# later stage names its corners and flavours before it sources this file.
if {![info exists corners]} {
  set corners {SS}
}
if {![info exists flavours]} {
  set flavours {LVT}
}

source $platform_dir/liberty_suppressions.tcl

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scope [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]
    }
  }
  read_liberty {*}$scope $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

proc read_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
}

proc read_constraints {} {
  global platform_dir flavours
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The platform estimates clock wires at 51 ohm/um, which fits none of the
  # clock layers. M5, the middle of them, has 19.
  set_wire_rc -clock -layer M5

  # Flops without a scan twin and the weak cells stay out of every repair.
  # The clock gates are instantiated in the RTL and keep their size. Only the
  # Vt stage may spend the SLVT share.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_L}
  if {"SLVT" in $flavours} {
    set_dont_use *_ASAP7_75t_SL
  }
}

# Cell area: every standard cell but the taps and the fill
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]
}

# Area of the L-shaped core polygon
proc core_area {} {
  set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set this [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
  }
  return [expr {abs($twice) / 2 / double([ord::microns_to_dbu 1]) ** 2}]
}

# Timing at the stage's corners, and the area figures
proc report_stage {stage {parasitics none}} {
  global report_dir
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  }
  set file $report_dir/$stage.rpt
  set channel [open $file w]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $channel [format "%-28s %s" stage $stage]
  puts $channel [format "%-28s %.3f x %.3f" "die bounding box (um)" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $channel [format "%-28s %d" instances [llength [$block getInsts]]]
  puts $channel [format "%-28s %.2f" "cell area (um2)" [cell_area]]
  puts $channel [format "%-28s %.2f" "macro area (um2)" [macro_area]]
  puts $channel [format "%-28s %.2f" "core area (um2)" [core_area]]
  puts $channel [format "%-28s %.2f%%" "utilization of free area" \
    [expr {100 * [cell_area] / ([core_area] - [macro_area])}]]
  puts $channel [format "%-28s %s" parasitics $parasitics]
  puts $channel [format "%-28s %.1f" "worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-28s %.1f" "total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "%-28s %d" "setup violations" [sta::endpoint_violation_count max]]
  puts $channel [format "%-28s %.1f" "worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $channel [format "%-28s %d" "hold violations" [sta::endpoint_violation_count min]]
  if {$parasitics ne "none"} {
    puts $channel [format "%-28s %d %d" "slew, load violations" [sta::max_slew_violation_count] \
      [sta::max_capacitance_violation_count]]
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 >> $file
  report_checks -path_delay min -fields {fanout} -digits 1 >> $file
  report_design_area >> $file
  puts [exec cat $file]
}

# Constraint and supply checks that fail the stage. An endpoint or input that
# a set_max_delay times is constrained, although check_setup lists it.
proc check_constrained {} {
  set misses 0
  foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} \
      clock {0 0 0 1 0 0 0} endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        if {$kind eq "input_delay" && [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
          continue
        }
        if {$kind eq "endpoint"} {
          set object [get_pins -quiet $name]
          if {![llength $object]} {
            set object [get_ports -quiet $name]
          }
          if {[llength [find_timing_paths -to $object -path_delay max]]} {
            continue
          }
        }
        puts "unconstrained $kind: $name"
        incr misses
      }
    }
  }
  if {$misses} {
    error "$misses unconstrained items"
  }
}

proc check_supplies {} {
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr misses
      }
    }
  }
  if {$misses} {
    error "$misses unconnected supply pins"
  }
}

# Macros inside the L-shaped core, apart and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set misses 0

  # The inner corner of the notch is the one vertex off the bounding box.
  set notch_x [$core xMax]
  set notch_y [$core yMax]
  set points [[$block getCoreAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x ni [list [$core xMin] [$core xMax]] && $y ni [list [$core yMin] [$core yMax]]} {
      set notch_x $x
      set notch_y $y
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro not fixed: $name"
      incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro outside the core: $name"
      incr misses
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      puts "macro in the notch: $name"
      incr misses
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros overlap: $name $other_name"
        incr misses
      }
    }
    lappend boxes [list $name $box]
  }
  if {$misses} {
    error "$misses macro placement errors"
  }
}

# Square microns in database units
proc um2 {value} {
  return [expr {$value * double([ord::microns_to_dbu 1]) ** 2}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port that reaches a clock net, through clock gates, buffers and
# inverters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The scan inputs and scan ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$parity ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Every chain traced from its scan_in port to its scan_out port, one line per
# stop: chain, position, inversions since scan_in (modulo 2) and the flop or
# port. A break, a loop, a flop left out or on two chains, a chain on the
# wrong clock or one that ends on a synchronizer fails the stage.
proc scan_chain_table {chains core_chains} {
  set block [ord::get_db_block]
  set lines {}
  set seen [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set position 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "scan chain $chain: [llength $loads] scan loads after position $position"
      }
      lassign [lindex $loads 0] stop inversions
      set parity [expr {$parity ^ $inversions}]
      if {[string match scan_out* $stop]} {
        if {$stop ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at $stop"
        }
        if {[regexp {first_stage|request_sync|acknowledge_sync|core_reset_sync} $last]} {
          error "scan chain $chain ends on the synchronizer flop $last"
        }
        lappend lines [list $chain $position $parity $stop]
        break
      }
      set name [string map {\\ {}} [$stop getName]]
      if {[dict exists $seen $name]} {
        error "scan chain $chain: $name is already on chain [dict get $seen $name]"
      }
      dict set seen $name $chain
      set source [clock_source [[$stop findITerm CLK] getNet]]
      if {$source ne $clock} {
        error "scan chain $chain: $name is clocked by $source"
      }
      lappend lines [list $chain $position $parity $name]
      set parity [expr {$parity ^ 1}]
      set net [[$stop findITerm QN] getNet]
      set last $name
      incr position
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && ![dict exists $seen [string map {\\ {}} [$inst getName]]]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
  return $lines
}
