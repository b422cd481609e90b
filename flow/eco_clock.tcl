# ECO on the routed block: an SRAM clock pin that the tree left so early that the skew over all clk sinks exceeds its limit
# gets buffers in front of it, one at a time, until its slow-corner arrival is within the limit of the latest sink.
# Only the new buffers are placed; every other cell keeps its place, and only the nets whose pins changed are routed again.
#
# ECO_IN, ECO_OUT: routed database in and out; ECO_START: DEF of the routed block with the renamed nets only; ECO_SDC: constraints; ECO_SPEF: the flow's extraction of ECO_IN
# SLOW_LIBS, FAST_LIBS: Liberty of each corner; SKEW_LIMIT, SKEW_MARGIN (ns); ECO_THREADS; MIN_ROUTING_LAYER, MAX_ROUTING_LAYER;
# FILL_CELLS; PLATFORM_DIR

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A Verilog netlist cannot hold a net and an instance of one name, which the port buffers of the clock tree stage give
# (output_scan_out_3 both). Such a net takes the suffix _net; the layout with only this change is the ECO's start.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        set old_name [$net getName]
        $net rename "${old_name}_net"
        utl::info FLW 965 "net $old_name renamed ${old_name}_net"
    }
}
write_def $::env(ECO_START)
set skew_limit $::env(SKEW_LIMIT)
set margin $::env(SKEW_MARGIN)

# the sinks of clk: register clock pins and the SRAM clock pins
proc clk_sinks {} {
    set sinks {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] {
        set clocks [get_property $pin clocks]
        if {$clocks ne "" && [lsearch -exact [get_property $clocks full_name] clk] >= 0} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# slow-corner late arrival of the clock at a sink
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc report_tree {label} {
    set latest -1e9
    set earliest 1e9
    foreach pin [clk_sinks] {
        set late [get_property $pin arrival_max_rise]
        if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
        if {$late < $earliest} { set earliest $late; set earliest_pin [get_full_name $pin] }
    }
    utl::info FLW 960 [format "%s: clk latest %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
        $label $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}]]
    foreach corner {slow fast} {
        utl::info FLW 961 [format "%s: %s corner setup %.3f ns, hold %.3f ns" $label $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    return $latest
}

set latest [report_tree "before"]
set floor [expr {$latest - $skew_limit + $margin}]

# The extraction gives each pin its arrival before the change. A new net has no extracted wire, so what a buffer adds is
# measured on the placement estimate, before and after, and added to the extracted arrival.
proc sram_clock_pins {} {
    set pins {}
    set sinks [lmap sink [clk_sinks] { get_full_name $sink }]
    foreach pin [lsort [lmap macro_pin [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] { get_full_name $macro_pin }]] {
        if {[lsearch -exact $sinks $pin] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}
set low {}
foreach pin [sram_clock_pins] {
    if {[arrival $pin] < $floor} {
        dict set low $pin [arrival $pin]
    }
}

source $::env(DESIGN_DIR)/fastroute.tcl
global_route -start_incremental
set changed_nets {}
set new_cells {}
set count 0
estimate_parasitics -placement
dict for {pin extracted} $low {
    set iterm [$block findITerm $pin]
    set estimated [arrival $pin]
    # the buffers stand where the pin's driver stands, on a legal site outside the macro's halo
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    set origin [$driver getOrigin]
    set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
    lappend changed_nets [[$iterm getNet] getName]
    set step 0
    while {$extracted + [arrival $pin] - $estimated < $floor} {
        if {$step == 4} {
            utl::error FLW 962 [format "%s: still at %.3f ns after four buffers, under %.3f ns" $pin [expr {$extracted + [arrival $pin] - $estimated}] $floor]
        }
        set name "eco_sram_clock[incr count]"
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] -location $location -buffer_name $name -net_name $name
        lappend new_cells $name
        lappend changed_nets $name
        estimate_parasitics -placement
        incr step
    }
    utl::info FLW 963 [format "%s: %.3f ns extracted, about %.3f ns with %d buffers (floor %.3f ns)" $pin $extracted \
        [expr {$extracted + [arrival $pin] - $estimated}] $step $floor]
}
if {$count == 0} {
    utl::info FLW 964 "no SRAM clock pin is under the floor; the layout is written unchanged"
}

# only the new cells move: fillers make room, every other cell is locked while they are legalized
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {![string match eco_sram_clock* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

foreach net_name [lsort -unique $changed_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
if {[check_antennas]} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}

estimate_parasitics -placement
report_tree "after, placement estimate for all nets"
write_db $::env(ECO_OUT)
