# budgets follow the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)

# the tree keeps its cells, because repair would size its balancing buffers for data paths alone
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf_|clk_|sram_clock)} [$inst getName]]} {
        lappend tree_cells [$inst getName]
    }
}
set_dont_touch [get_cells $tree_cells]

proc clock_window {label} {
    set earliest 1e9
    set latest -1e9
    foreach pin [concat [all_registers -clock clk -clock_pins -edge_triggered] [get_pins -quiet {*/A_CLK */B_CLK}]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    }
    utl::info FLW 947 [format "%s: clk sinks from %.3f ns at %s to %.3f ns at %s, skew %.3f ns" \
        $label $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]
    return $latest
}

# an sram clock pin left before the skew window gets another buffer
# The window is measured on global routes, which foretold the routed skew to 0.08 ns, where the placement estimate
# put one branch of 300 flops 0.17 ns early.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(CLOCK_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
set floor [expr {[clock_window "global routes"] - $::env(CLOCK_SKEW_WINDOW) - 0.03}]
set sram_clocks [get_pins -quiet {*/A_CLK */B_CLK}]
set trims 0
foreach pin $sram_clocks {
    # the buffers stand 42 um off the pin, just beyond the macro's halo, so that a buf_2 never drives the long wire
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? $y - 42 * $dbu : $y + 42 * $dbu}]
    for {set extra 0} {$extra < 6 && [get_property $pin arrival_max_rise] < $floor} {incr extra} {
        global_route -start_incremental
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_clock_trim$trims -net_name sram_clock_trim$trims
        set_dont_touch [get_cells sram_clock_trim$trims]
        incr trims
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}
if {$trims} {
    clock_window "trimmed, global routes"
}

# repair on the global routes too, since the placement estimate misses the long sram clock wires by up to 0.5 ns
# hold into the srams is repaired to SRAM_HOLD_MARGIN, 0.1 ns unless set, against the flops' margin
set sram_margin 0.1
if {[info exists ::env(SRAM_HOLD_MARGIN)]} {
    set sram_margin $::env(SRAM_HOLD_MARGIN)
}
set sram_hold [expr {0.05 + $sram_margin - $::env(HOLD_SLACK_MARGIN)}]
set_clock_uncertainty -hold $sram_hold $sram_clocks
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -end_incremental

# shift hold, with scan_en timed as an input on both clocks
# Shift is timed beside func as a second mode, so that its hold repair keeps the setup slack of func.
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode shift
set_clock_uncertainty -hold $sram_hold $sram_clocks
set_mode func
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -hold
# scan_en is held at 0 in func, where repair_design leaves the net of a port under case analysis alone, so the
# buffers that hold repair puts on it are checked for capacitance and slew only in shift
if {[info exists ::env(SHIFT_REPAIR_DESIGN)] && $::env(SHIFT_REPAIR_DESIGN)} {
    set_mode shift
    repair_design_helper
    set_mode func
    repair_timing_helper -hold
}
global_route -end_incremental
estimate_parasitics -global_routing

# scan data pins are held to SCAN_HOLD_MARGIN in both modes, a delay cell at a time
# A hop between clock subtrees read 35 to 40 ps less hold at sign-off than on the global routes, more than other paths.
if {[info exists ::env(SCAN_HOLD_MARGIN)]} {
    set scan_pins [get_pins -quiet */SCD]
    set delayed 0
    for {set round 0} {$round < 3} {incr round} {
        set short {}
        foreach mode {func shift} {
            set_mode $mode
            foreach pin $scan_pins {
                if {[get_property $pin slack_min] < $::env(SCAN_HOLD_MARGIN)} {
                    dict set short [get_full_name $pin] 1
                }
            }
        }
        set_mode func
        if {![dict size $short]} break
        global_route -start_incremental
        foreach name [dict keys $short] {
            set box [[$block findITerm $name] getBBox]
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $name] \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -buffer_name scan_hold$delayed -net_name scan_hold$delayed
            incr delayed
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        utl::info FLW 949 "scan hold round $round: [dict size $short] scan data pins under $::env(SCAN_HOLD_MARGIN) ns"
    }
    if {$delayed} {
        set_dont_touch [get_cells scan_hold*]
    }
}
foreach scene [concat $::env(CORNERS) [lmap corner $::env(CORNERS) { string cat shift_ $corner }]] {
    utl::info FLW 948 [format "%s: setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay min -scenes [lmap corner $::env(CORNERS) { string cat shift_ $corner }] \
    -to [get_pins -quiet {*/A_MEN */B_MEN}] -format end -group_path_count 4

# hold into the srams by kind of pin, as the sign-off will read it with the clocks' own uncertainty
if {[info exists ::env(SRAM_HOLD_MARGIN)]} {
    set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "direction == input"]
    foreach scene [concat $::env(CORNERS) [lmap corner $::env(CORNERS) { string cat shift_ $corner }]] {
        foreach {kind pattern} {address *_ADDR* control *_?EN data *_DIN*} {
            set pins [lmap pin $sram_inputs {
                set name [get_full_name $pin]
                if {![string match $pattern $name] || [string match *BIST* $name]} continue
                set pin
            }]
            set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pins] 0]
            if {$path eq ""} continue
            utl::info FLW 950 [format "%s: sram %s hold %.3f ns at %s" $scene $kind \
                [expr {[get_property $path slack] + $sram_hold - 0.05}] [get_full_name [get_property $path endpoint]]]
        }
    }
}
clock_window "repaired, global routes"
set_mode func

# every switching input gets a buffer of its own at the pin, since the stitch and repair leave some ports on logic
# With BUFFER_SCAN_ENABLE scan_en is taken too, for a netlist whose repair leaves a gate on the port's net.
set unbuffered {clk pclk scan_en scan_mode}
if {[info exists ::env(BUFFER_SCAN_ENABLE)] && $::env(BUFFER_SCAN_ENABLE)} {
    set unbuffered {clk pclk scan_mode}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $unbuffered || [$bterm getNet] eq "NULL"} continue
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
    set port_net [odb::dbNet_create $block ${buffer_name}_net]
    $bterm disconnect
    $bterm connect $port_net
    # a net left with its port's name reads as the port in the DEF, which closes a loop through the buffer
    if {[$net getName] eq $name} {
        $net rename ${buffer_name}_in
    }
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

source $::env(DESIGN_DIR)/pin_diodes.tcl
