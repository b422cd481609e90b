# budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the tree keeps its cells, because repair would size its balancing buffers for data paths alone
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf_|clk_|sram_clock)} [$inst getName]]} {
        lappend tree_cells [$inst getName]
    }
}
set_dont_touch [get_cells $tree_cells]

# hold into the srams is repaired to 0.1 ns, against the flops' margin
set sram_clocks [get_pins -quiet {*/A_CLK */B_CLK}]
set_clock_uncertainty -hold [expr {0.05 + 0.1 - $::env(HOLD_SLACK_MARGIN)}] $sram_clocks
repair_timing_helper

# shift paths get hold repair with the test inputs high, since the flow constraints hold them low
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing_helper -hold
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
