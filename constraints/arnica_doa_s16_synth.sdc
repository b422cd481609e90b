# register-bank gates of the speed grade, read by synthesis after the functional constraints

# A gate's clock pin leads its eight flops by the gate's own delay, 0.355 ns at the slow corner, so the gating
# check carries that lead and a bank whose enable arrives later keeps its multiplexer.
set_clock_gating_check -setup 0.355

# Synthesis keeps an input under case analysis as logic, and no enable behind an untimed input or a path exception
# gets a gate, which left every bank behind the reset synchronizers and the unit gates ungated. In functional mode
# these inputs reach the flops only as constants or through the synchronizers, so synthesis times them from their
# clocks instead.
unset_path_exceptions -from [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk [get_ports {rst_n scan_en scan_mode}]
set_input_delay 0 -clock pclk [get_ports presetn]
