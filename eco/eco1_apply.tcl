# ============================================================================
# eco1_apply.tcl  ECO 1 netlist patch on a routed database
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow annotated.tcl]
source [file join [file dirname [info script]] eco1_session.tcl]

set start_dir $::env(START_DIR)
read_db $start_dir/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

read_constraints_on $start_dir/final.spef

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

puts "changed registers before the patch: [endpoint_slacks [changed_registers $::env(ECO_PATCH)]]"

# Commands of the patch. The timer follows these database edits.
proc new_cell {name master} {
  set block [ord::get_db_block]
  odb::dbInst_create $block [[$block getDataBase] findMaster $master] $name
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc connect {net inst pin} {
  set block [ord::get_db_block]
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc disconnect {inst pin} {
  [[[ord::get_db_block] findInst $inst] findITerm $pin] disconnect
}

proc remove_cell {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

proc place_new_cell {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

source $::env(ECO_PATCH)

# A net left without pins is removed with its wires. Every other touched net
# loses its wires and is routed again.
set rerouted {}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "net removed: $name"
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "nets to route: [llength $rerouted] ([join $rerouted { }])"

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

# The touched nets are routed in a session of their own, which reads the
# block from this DEF (eco/eco1_route.tcl).
set channel [open $build_dir/touched_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
write_db $build_dir/apply.odb
write_def $build_dir/apply.def
