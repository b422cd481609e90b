# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is low in functional operation, so the reset synchronizers drive the flops
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation, so flops load their data pins and memories run
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# snapshot and result ports, on the budgets of the ECO revision
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -max 4.4 [get_ports {snap_valid snap_group[*] snap_data[*]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {snap_valid snap_group[*] snap_data[*]}]
set_output_delay {*}$clk_arrival -max 4.4 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {res_valid res_data[*]}]

# apb port
set pclk_arrival [at_mean_arrival pclk]
set_input_delay {*}$pclk_arrival -max 8.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$pclk_arrival -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports, chain 12 on pclk
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_arrival -max 3.3 $clk_chains
set_input_delay {*}$clk_arrival -min 0.0 $clk_chains
set_output_delay {*}$clk_arrival -max 3.3 $clk_chain_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_chain_outputs
set_input_delay {*}$pclk_arrival -max 3.3 [get_ports {scan_in[12]}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_arrival -max 3.3 [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_out[12]}]

# resets
# rst_n is asserted asynchronously and released through its synchronizers, so only its wire delay is bounded
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# the release of rst_n is retimed by the synchronizers, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through its synchronizers, so only its wire delay is bounded
set_max_delay 8.333 -ignore_clock_latency -from [get_ports presetn]
# the release of presetn is retimed by the synchronizers, so no hold check applies
set_false_path -hold -from [get_ports presetn]

# apb bridge
# the bridge data is held stable under a synchronized four-phase handshake, so its skew is bounded to one clk period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# request and data cross into clk through two-flop synchronizers, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the acknowledge and read data are held stable under the same handshake, so their skew is bounded to one clk period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# acknowledge and read data cross into pclk through two-flop synchronizers, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
