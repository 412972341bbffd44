# ============================================================================
# loach_ptm_func.sdc  Functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# A speed grade's own constraints set the core period before they source this
# file.
if {![info exists core_period]} {
  set core_period 941
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Scan is off in the functional mode, so the clock gates and resets work.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] loach_ptm_shared.sdc]

# ----------------------------------------------------------------------------
# clk_core: front end samples
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 330 [get_ports fe_*]
set_input_delay {*}$core_clock -min 0   [get_ports fe_*]

# ----------------------------------------------------------------------------
# clk_core: amplitude lines
# ----------------------------------------------------------------------------

set_output_delay {*}$core_clock -max 375 [get_ports dac_*]
set_output_delay {*}$core_clock -min 0   [get_ports dac_*]

# ----------------------------------------------------------------------------
# clk_core: phase words
# ----------------------------------------------------------------------------

set_output_delay {*}$core_clock -max 470 [get_ports pm_*]
set_output_delay {*}$core_clock -min 0   [get_ports pm_*]

# ----------------------------------------------------------------------------
# clk_reg: register port
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival clk_reg]

set_input_delay  {*}$register_clock -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register_clock -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0    [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# Chains 0 to 15 run on clk_core and chain 16 on clk_reg. The functional mode
# never shifts, and the chain ends keep 40% of the period outside the block
# only so that no endpoint is left unconstrained.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set scan_port_delay [expr {$core_period * 4 / 10.0}]

set_input_delay  {*}$core_clock -max $scan_port_delay $core_scan_inputs
set_input_delay  {*}$core_clock -min 0                $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0                $core_scan_outputs

set_input_delay  {*}$register_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[16]}]
