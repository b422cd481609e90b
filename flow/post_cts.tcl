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

# every switching input gets a buffer of its own at the pin, since the stitch and repair leave some ports on logic
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk scan_en scan_mode} || [$bterm getNet] eq "NULL"} continue
    set logic 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![regexp {_(buf_|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer_name "input_[string map {[ _ ] {}} $name]"
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] -location $location -buffer_name $buffer_name -net_name $buffer_name
    utl::info FLW 951 "$name buffered at the pin"
}
set_dont_touch [get_cells -quiet input_*]

# every output whose net has logic on it gets a buffer of its own at the pin: the stitch joins some scan_out ports
# straight to the last flop of a chain, whose output also feeds its functional loads
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {_buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer_name "output_[string map {[ _ ] {}} $name]"
    set port_net [odb::dbNet_create $block $buffer_name]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 "$name buffered at the pin"
}
set_dont_touch [get_cells -quiet output_*]
global_connect

detailed_placement
