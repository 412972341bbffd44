# ============================================================================
# ir_estimate.tcl  Static drop of a placed or routed block at typical
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set stage        [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "detail_place"}]

source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# A routed stage brings its built tree and its extracted parasitics.
read_db $build_dir/$stage.odb
if {[file exists $build_dir/$stage.spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  read_spef $build_dir/$stage.spef
} else {
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one. These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Switching activity of a busy datapath, and the specification's 5 mW for
# each SRAM in place of its typical-only Liberty power
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.005
  }
}

report_power

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -voltage_file $build_dir/reports/ir_${stage}_vdd.csv
analyze_power_grid -net VSS -voltage_file $build_dir/reports/ir_${stage}_vss.csv
