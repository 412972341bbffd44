# ============================================================================
# eco1_route.tcl  ECO 1 routing of the touched nets alone
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow annotated.tcl]
source [file join [file dirname [info script]] eco1_session.tcl]

# ----------------------------------------------------------------------------
# Patched block
# ----------------------------------------------------------------------------

# The detailed router crashed while writing its pin access points back to a
# block read from a routed database. Read from DEF, the block has none. The
# merge step (eco/eco1_merge.py) gives it back what DEF leaves out.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $build_dir/apply.def
set ::clock_tree_built 1

set channel [open $build_dir/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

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

# Global routing then sees only the touched nets, so that the detailed
# router gets guides for them alone.
set held [hold_routed_nets $touched]
puts "nets held: [llength $held]"
global_route

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

release_held_nets $held

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build_dir/routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_constraints_on $build_dir/eco.spef
puts "changed registers after the patch: [endpoint_slacks [changed_registers $::env(ECO_PATCH)]]"

report_stage eco extracted
