# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is high while shifting, so the reset pins bypass the synchronizers. scan_en holds the unit clock gates open on their test enable.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# ports on clk, chains 0 to 11
set clk_arrival [at_mean_arrival clk]
set clk_inputs [get_ports {snap_valid snap_group[*] snap_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_outputs [get_ports {res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_outputs

# ports on pclk, chain 12
set pclk_arrival [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[12]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[12]}]
set_input_delay {*}$pclk_arrival -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_arrival -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0.0 $pclk_outputs
# scan_en also reaches the pclk chain, so its tree is timed against pclk as well as clk
set_input_delay {*}$pclk_arrival -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_arrival -min 0.0 -add_delay [get_ports scan_en]

# resets
# rst_n reaches every clk flop through the scan_mode bypass and is held inactive while shifting, so only its wire delay is bounded
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change while the clocks shift, so no removal check applies
set_false_path -hold -from [get_ports rst_n]
# presetn reaches every pclk flop through the scan_mode bypass and is held inactive while shifting, so only its wire delay is bounded
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
# presetn does not change while the clocks shift, so no removal check applies
set_false_path -hold -from [get_ports presetn]

# clock crossings
# the two shift clocks come from separate pins with no fixed phase, and no chain crosses between them, so bridge paths and scan_en timed against pclk are bounded to one period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# bridge paths into clk end on synchronizers and scan_en has its hold check against clk itself, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the two shift clocks come from separate pins with no fixed phase, and no chain crosses between them, so bridge paths and scan_en timed against clk are bounded to one period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# bridge paths into pclk end on synchronizers and scan_en has its hold check against pclk itself, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
