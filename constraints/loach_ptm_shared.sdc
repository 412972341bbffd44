# ============================================================================
# loach_ptm_shared.sdc  Derates, port electrical and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The table SRAM has a typical view only, so its arcs carry 10% either way
# and its setup and hold checks grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# A timing view leaves the port drivers to its parent, which times them
# itself. write_timing_model would add the clock driver to every arc.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Register port crossing, clk_reg to clk_core
# ----------------------------------------------------------------------------

set core_capture [get_pins {core_regs.request_sync.first_stage*/D core_regs.captured_*/D}]

# The bridge holds its address, write enable and write data stable while its
# request level is high, and the core takes them only after the request has
# passed two synchronizer stages. One functional clk_core period bounds the
# skew among these bits and the request, so no clock relation is timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to $core_capture
# Hold is meaningless between unrelated clocks, and the held words do not change
# while they are read.
set_false_path -hold -from [get_clocks clk_reg] -to $core_capture

# ----------------------------------------------------------------------------
# Register port crossing, clk_core to clk_reg
# ----------------------------------------------------------------------------

set bridge_capture [get_pins {bridge.acknowledge_sync.first_stage*/D bridge.reg_rdata*/D}]

# The core holds its read data stable while its acknowledge level is high, and
# the bridge takes it only after the acknowledge has passed two synchronizer
# stages. The same one-period bound as the request side applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $bridge_capture
# Hold is meaningless between unrelated clocks, and the read data does not
# change while it is read.
set_false_path -hold -from [get_clocks clk_core] -to $bridge_capture

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_reg_n}]
set reset_ends  [get_pins {core_reset_sync.*/RESETN bridge_reset_sync.*/RESETN port_reset_sync.*/RESETN
                           bridge.core_reset_sync.first_stage*/D}]

# The reset pins are asserted asynchronously and released through their own
# synchronizers, rst_core_n also enters the bridge through a synchronizer
# for the status register, and rst_reg_n the core through the port reset
# synchronizer. A bound of one functional clk_core period keeps the
# reset wires short without relating them to either clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_ends
# The synchronizers take the release, so no hold relation to a clock exists.
set_false_path -hold -from $reset_ports -to $reset_ends
