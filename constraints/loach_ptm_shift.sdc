# ============================================================================
# loach_ptm_shift.sdc  Scan shift mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# The crossings are bounded by the functional core period, which a speed
# grade's own constraints set before they source this file.
if {![info exists core_period]} {
  set core_period 941
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input in shift.
set_case_analysis 1 [get_ports scan_en]
# Scan mode opens the clock gates, holds the resets off and stops the SRAMs.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] loach_ptm_shared.sdc]

# ----------------------------------------------------------------------------
# clk_core: scan chains 0 to 15 and functional pins
# ----------------------------------------------------------------------------

# The tester drives and samples every pin with 40% of the 10 ns shift period
# outside the block, as the register port does in the functional mode.
set core_clock [at_mean_arrival clk_core]

set core_inputs  [get_ports {fe_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {dac_* pm_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ----------------------------------------------------------------------------
# clk_reg: scan chain 16 and register port
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival clk_reg]

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]

set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs
