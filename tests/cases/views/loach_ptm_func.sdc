###############################################################################
# Created by write_sdc
###############################################################################
current_design loach_ptm
create_clock -name clk_core -period 940.9999 [get_ports {clk_core}]
create_clock -name clk_reg -period 10000.0000 [get_ports {clk_reg}]
set_output_delay 375.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {dac_ch0_bin0[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
