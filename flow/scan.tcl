# ============================================================================
# scan.tcl  Plain flops swapped to their scan twins
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on this kit, so each plain flop is rebuilt here as its
# SDFH twin under the same name and on the same nets. The reset
# synchronizers use DFFASRHQN flops, which have no twin and stay as they are.
# SE follows scan_en. SI takes the flop's own QN until the chains are
# stitched, which adds no cell or wire and holds the flop during shift.
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  set output [[$twin findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}.scan_loop"]
    [$twin findITerm QN] connect $output
  }
  [$twin findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan flops swapped: $swapped"

global_connect

write_db $build_dir/scan.odb

read_constraints
report_stage scan
