# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

read_stage scan
read_constraints

check_constrained
check_supplies
check_macros

# The rows hold the cells at about 66%, once channels and halos are taken
# from the free area, so the target density sits above that.
global_placement -density 0.70 -timing_driven

write_db $build_dir/global_place.odb

report_stage global_place placement

# ----------------------------------------------------------------------------
# Region occupancy
# ----------------------------------------------------------------------------

# Cell area against row area in each quarter, and where each block's flops
# went, for the region table of the floorplan.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc region_of {x y} {
  global middle_x middle_y
  return [expr {$y >= $middle_y ? "NW" : ($x < $middle_x ? "SW" : "SE")}]
}

foreach region {NW SW SE} {
  set rows($region) 0.0
  set cells($region) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {x0 x1} [list [$box xMin] [expr {min([$box xMax], $middle_x)}] \
      [expr {max([$box xMin], $middle_x)}] [$box xMax]] {
    if {$x1 > $x0} {
      set region [region_of $x0 [$box yMin]]
      set rows($region) [expr {$rows($region) + ($x1 - $x0) * double([$box dy])}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cells($region) [expr {$cells($region) + [$master getWidth] * double([$master getHeight])}]
  if {[string match SDF* [$master getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(chain_slice\[\d\])\.(lane_slice\[\d\]\.lane\.(cordic|predistort)|chain_back|chain_ctrl)} $name -> chain part]} {
      set group control
    } elseif {[string match lane_slice* $part]} {
      set group "$chain [lindex [split $part .] end]"
    } else {
      set group "$chain $part"
    }
    dict incr flops($region) $group
  }
}

set channel [open $report_dir/global_place.rpt a]
puts $channel "\nregion  cell area  row area  density"
foreach region {NW SW SE} {
  puts $channel [format "%-6s  %9.1f  %8.1f  %6.1f%%" $region [expr {$cells($region) / [um2 1]}] \
    [expr {$rows($region) / [um2 1]}] [expr {100 * $cells($region) / $rows($region)}]]
}
puts $channel "\nflops by region"
foreach region {NW SW SE} {
  if {[info exists flops($region)]} {
    dict for {group count} [lsort -stride 2 -index 0 $flops($region)] {
      puts $channel [format "%-6s  %-32s %5d" $region $group $count]
    }
  }
}
close $channel
