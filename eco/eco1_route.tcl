# ============================================================================
# eco1_route.tcl  ECO 1 routing of the touched nets alone
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow annotated.tcl]
source [file join [file dirname [info script]] eco1_session.tcl]
set eco_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Patched block
# ----------------------------------------------------------------------------

# The detailed router crashed while writing its pin access points back to a
# block read from a routed database. Read from DEF, the block has none. The
# layer resistances that the flow keeps in the database are set again here,
# and the merge step (eco/eco1_merge.py) gives back what DEF leaves out.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
# A round after the first starts from the block that the round before it
# wrote, with the neighbours that it found added to the nets to route.
set round $::env(ROUTE_ROUND)
if {$round == 1} {
  read_def $build_dir/apply.def
} else {
  read_def $build_dir/round_[expr {$round - 1}].def
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

set touched [read_names $build_dir/touched_nets.txt]
set rerouted [expr {$round == 1 ? $touched : [read_names $build_dir/rerouted_nets.txt]}]

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets alone
# ----------------------------------------------------------------------------

# The detailed router works over the whole block and moves wires of nets
# that it was not asked to route. Every other routed net is therefore held
# as a special net, its wires copied into special wires that the router
# takes as fixed shapes, and its own wire set aside until the route is done.
# The held nets' route guides are dropped, because the router reads the
# guides of every net from the database.
proc hold_routed_nets {touched} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [$net getName] in $touched} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_held_nets {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# The router keeps the spacing rules against the held nets' special wires,
# except the convex corner spacing of the technology LEF, which sign-off found
# short between new and held wires. Once the held nets have their wires
# back, the router's own rule check runs over the rerouted nets' area, and
# every violation between a rerouted net and another net is listed here, as
# its layer, its box in database units and the other net. The area is the
# cells on the rerouted nets, 2 um wider on every side. The check runs in a
# session of its own (eco/eco1_check.tcl), because in this one the router
# keeps the held nets as it read them for routing.
proc violations_with_others {touched report} {
  global build_dir eco_dir
  set block [ord::get_db_block]
  set area {}
  foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      lassign $area x1 y1 x2 y2
      set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  lassign $area x1 y1 x2 y2
  set margin 2000
  write_db $build_dir/check.odb
  set ::env(CHECK_DATABASE) $build_dir/check.odb
  set ::env(CHECK_AREA) [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set ::env(CHECK_REPORT) $report
  exec openroad -exit -no_init -threads [ord::thread_count] $eco_dir/eco1_check.tcl > $report.log 2>@1
  file delete $build_dir/check.odb

  set unit [$block getDbUnitsPerMicron]
  set violations {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set ours {}
      set others {}
      foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        if {$name in $touched} {
          lappend ours $name
        } else {
          lappend others $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
                -> x1 y1 x2 y2 layer]} {
      if {[llength $ours] && [llength $others]} {
        lappend violations [list $layer [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
          [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}] [lindex $others 0]]
      }
    }
  }
  close $channel
  return $violations
}

# Each round routes the rerouted nets afresh with every other net held, in
# a session of its own, because a second global route in one session gave
# the detailed router guides that missed the pins of the nets added. A
# neighbour in a violation with them is routed again with them in the next
# round. Global routing sees only the nets of the round, so that the
# detailed router gets guides for them alone.
foreach name $rerouted {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held [hold_routed_nets $rerouted]
puts "round $round: [llength $rerouted] nets to route, [llength $held] nets held"
global_route
detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1
release_held_nets $held

if {![design_is_routed]} {
  error "unrouted nets remain"
}

set violations [violations_with_others $rerouted $report_dir/eco_check_$round.rpt]
set crowded [lsort -unique [lmap violation $violations {lindex $violation 5}]]
puts "round $round: [llength $violations] violations against [llength $crowded] other nets"
foreach violation $violations {
  puts "  $violation"
}
lappend rerouted {*}$crowded
set channel [open $build_dir/rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
if {[llength $crowded]} {
  write_def $build_dir/round_$round.def
  exit
}
puts "nets rerouted: [llength $rerouted], of which [expr {[llength $rerouted] - [llength $touched]}] neighbours"

write_db $build_dir/routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_constraints_on $build_dir/eco.spef
puts "changed registers after the patch: [endpoint_slacks [changed_registers $::env(ECO_PATCH)]]"

report_stage eco extracted
