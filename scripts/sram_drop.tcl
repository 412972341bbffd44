# ============================================================================
# sram_drop.tcl  Static drop that the SRAMs alone cause on a grid
# ============================================================================

# Reads the pdn stage's database of a scratch folder, drops the unplaced
# standard cells, gives each SRAM the power named in SRAM_DROP_MW and prints
# the worst drop on VDD at the typical corner. The cells' own current is left
# out, so the figure compares grids under the SRAMs, not a sign-off drop.

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set sram_watts   [expr {$::env(SRAM_DROP_MW) / 1000.0}]

source $platform_dir/liberty_suppressions.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    incr srams
  }
}
if {$srams != 8} {
  error "sram_drop: $srams SRAMs found, expected 8"
}

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -voltage_file $build_dir/sram_drop_vdd.csv
