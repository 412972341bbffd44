# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

read_stage detail_place
read_constraints

set block [ord::get_db_block]
set die   [$block getDieArea]

# Chains 0 to 15 on clk_core and chain 16 on clk_reg, as the constraints
# of both modes assume
set core_chains 16
set chains      17

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The reset synchronizers keep their asynchronous-reset flops, which have no
# scan twin, so only SDFH flops are stitched.
set flops(clk_core) {}
set flops(clk_reg)  {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($source)]} {
      error "scan flop [$inst getName] is clocked by $source"
    }
    lassign [$inst getLocation] x y
    lappend flops($source) [list $inst $x $y]
  }
}
puts "scan flops: [llength $flops(clk_core)] on clk_core, [llength $flops(clk_reg)] on clk_reg"

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Groups along a Hilbert curve
# ----------------------------------------------------------------------------

# Cutting the curve into equal runs gives each clk_core chain one compact
# patch of the die and lengths within one flop of each other.
set side 1024
set span [expr {max([$die dx], [$die dy]) / double($side - 1)}]

proc hilbert_index {x y side} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up    [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set ranked {}
foreach flop $flops(clk_core) {
  lassign $flop inst x y
  set column [expr {int(($x - [$die xMin]) / $span)}]
  set row    [expr {int(($y - [$die yMin]) / $span)}]
  lappend ranked [list [hilbert_index $column $row $side] $flop]
}
set ranked [lsort -integer -index 0 $ranked]

set total [llength $ranked]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set members($chain) {}
  foreach entry [lrange $ranked $first $last] {
    lappend members($chain) [lindex $entry 1]
  }
}
set members([expr {$chains - 1}]) $flops(clk_reg)

# ----------------------------------------------------------------------------
# Nearest-neighbour order
# ----------------------------------------------------------------------------

# Each chain starts at the flop nearest its scan_in pin and steps to the
# nearest flop not yet taken.
set synchronizer {first_stage|request_sync|acknowledge_sync|core_reset_sync}

for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [pin_location "scan_in\[$chain\]"] x y
  set left $members($chain)
  set order($chain) {}
  while {[llength $left]} {
    set best 0
    set nearest inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order($chain) $flop
    lassign $flop inst x y
  }

  # A synchronizer stage that would end the chain moves in front of the
  # nearest flop that is no synchronizer stage, because the crossing check
  # forbids a synchronizer stage with a load outside its own chain of stages.
  while {[regexp $synchronizer [[lindex $order($chain) end 0] getName]]} {
    set stage [lindex $order($chain) end]
    set order($chain) [lrange $order($chain) 0 end-1]
    set best ""
    set nearest inf
    set index 0
    foreach flop $order($chain) {
      set distance [expr {abs([lindex $flop 1] - [lindex $stage 1]) + abs([lindex $flop 2] - [lindex $stage 2])}]
      if {$distance < $nearest && ![regexp $synchronizer [[lindex $flop 0] getName]]} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    if {$best eq ""} {
      error "scan chain $chain holds synchronizer stages alone"
    }
    set order($chain) [linsert $order($chain) $best $stage]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SI leaves the flop's own QN for the QN of the flop before it. The scan_out
# buffers from synthesis are kept as the port buffers and move from their
# tie cell to the last flop.
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order($chain) {
    set scan_input [[lindex $flop 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no buffer"
  }
  set input [$driver findITerm A]
  lappend ties [$input getNet]
  $input disconnect
  $input connect $previous
}

# The tie cell that held the scan outputs low is left without a load.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    puts "removed [$tie getName] ([[$tie getMaster] getName])"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan inputs get their port buffers here, since they had no load before.
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in${chain}_buffer -net_name scan_in${chain}_buffered
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# The tie cells from synthesis drive up to nine inputs across a lane each,
# and each input gets its own tie.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Repair skips nets held by case analysis, which leaves scan_en driving
# every scan flop from one buffer. The hold is lifted for the repair, which
# also buffers the chain ends on their way across the die to the south pins.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

set table [scan_chain_table $chains $core_chains]
set channel [open $build_dir/scan_chains.txt w]
puts $channel [format "%-6s %-9s %-9s %s" "# chain" position inverted "flop or port"]
foreach line $table {
  puts $channel [format "%-7d %-9d %-9d %s" {*}$line]
}
close $channel

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength $order($chain)]
  set wire 0
  set previous [pin_location "scan_in\[$chain\]"]
  foreach flop $order($chain) {
    set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 0]) + abs([lindex $flop 2] - [lindex $previous 1])}]
    set previous [lrange $flop 1 2]
  }
  set out [pin_location "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $out 0] - [lindex $previous 0]) + abs([lindex $out 1] - [lindex $previous 1])}]
  lappend summary [format "%-5d  %-8s  %5d  %8.1f  %s" $chain \
    [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}] $length [ord::dbu_to_microns $wire] \
    [string map {\\ {}} [[lindex $order($chain) end 0] getName]]]
}

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def

report_stage scan_stitch placement

set channel [open $report_dir/scan_stitch.rpt a]
puts $channel "\nchain  clock     flops  wire (um)  last flop"
puts $channel [join $summary \n]
close $channel
