# ============================================================================
# final.tcl  Fill, chain check and the final views
# ============================================================================

set corners  {SS FF}
set flavours {LVT SLVT}
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] annotated.tcl]

read_stage eco
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. Decap cells dropped in after routing can break spacing to
# the wires already there. A gap beside an SLVT cell takes SLVT fill, which
# continues its implant.
set fill {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are traced again through every buffer that the repairs added,
# and must match the order recorded at stitching.
set recorded {}
set channel [open $build_dir/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend recorded [list {*}$line]
  }
}
close $channel
set traced [scan_chain_table 17 16]
foreach line $traced expected $recorded {
  if {$line ne $expected} {
    error "scan chain record differs: traced {$line}, recorded {$expected}"
  }
}
puts "scan chains: [llength $traced] stops as recorded"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill TAPCELL_ASAP7_75t_L] $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/loach_ptm.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The written constraints name the reference register that the extracted
# block gives.
read_constraints_on $build_dir/final.spef
write_sdc -no_timestamp $build_dir/final.sdc

report_stage final extracted
