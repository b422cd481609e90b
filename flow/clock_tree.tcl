source $::env(DESIGN_DIR)/layout.tcl

# with CLOCK_GATE_LEAF_SIZE the bank gates' leaves are dealt out again on the legal placement
# Detailed placement can move a leaf's flops far apart where the core is dense: one leaf of u_solve spread over
# 270 um and drove 55 fF with a 0.23 ns edge at the typical corner, against the clock pins' limit of 0.15 ns.
if {[info exists ::env(CLOCK_GATE_LEAF_SIZE)]} {
    source $::env(DESIGN_DIR)/gate_leaves.tcl
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a chain of buffers along the points, the first at the first point and count more spread evenly to the last; returns the last net
proc trunk {net name points count} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    for {set index 0} {$index <= $count} {incr index} {
        set along [expr {$count ? $length * $index / $count : 0.0}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x y
            lassign $to next_x next_y
            set span [expr {abs($next_x - $x) + abs($next_y - $y)}]
            if {$along <= $span + 1e-6} break
            set along [expr {$along - $span}]
        }
        set share [expr {$span > 0 ? min(1.0, $along / $span) : 0.0}]
        set inst [odb::dbInst_create $block $master "clk_${name}_buffer$index"]
        $inst setLocation [expr {round(($x + ($next_x - $x) * $share) * $dbu)}] [expr {round(($y + ($next_y - $y) * $share) * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "clk_${name}_$index"]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        lappend ::trunk_cells $inst
    }
    return $net
}

proc distance {from to} {
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

proc location_um {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# late clock arrivals of the flops below a net, through buffers and clock gates
proc flop_arrivals {net} {
    set arrivals {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master_name]} {
                lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            } elseif {[string match *gcp* $master_name]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[string match *_buf_* $master_name]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $arrivals
}

# the clock nets below a root, through buffers of the tree, each with its depth in inverters
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {![regexp {_(buf|inv)_} $master_name kind]} continue
            set output [[$iterm getInst] findITerm [expr {[string match *inv* $kind] ? "Y" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next [list [$output getNet] [expr {$inversions + [string match *inv* $kind]}]]
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

# a register-bank gate clocks a leaf of flops and nothing else, and stands where a leaf buffer would
proc bank_gate {gate} {
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    expr {$loads <= 8}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# sram clock pins leave the tree and join it again after it is built
set clk_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $sram_pins] sram clock pins held off the tree"

# trunk from the north pin to the core centre, a buffer every 800 um or less
# The trunk runs on the upper layers, where a long span costs less than another buffer.
set spacing 800.0
set ::trunk_cells {}
lassign [::layout::core_box] core_lx core_ly core_ux core_uy
set centre [list [expr {($core_lx + $core_ux) / 2.0}] [expr {($core_ly + $core_uy) / 2.0}]]
lassign $centre centre_x centre_y
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set path [list [list $pin_x [expr {$core_uy - 10.0}]] [list $pin_x $centre_y] $centre]
set trunk_end [trunk $clk_net trunk $path [expr {int(ceil(([distance [lindex $path 0] [lindex $path 1]] + [distance [lindex $path 1] $centre]) / $spacing))}]]

# with CLOCK_GATES_FROM_TRUNK each clock gate takes a branch of its own from the trunk's end
# Most flops of a larger netlist lie behind the gates, whose trees are the deepest, so the gates must not wait for a
# quadrant branch that runs out to its centroid and back.
set gate_taps {}
if {[info exists ::env(CLOCK_GATES_FROM_TRUNK)] && $::env(CLOCK_GATES_FROM_TRUNK)} {
    set gate_pins {}
    foreach iterm [$clk_net getITerms] {
        if {[$iterm isInputSignal] && [string match *gcp* [[[$iterm getInst] getMaster] getName]] && ![bank_gate [$iterm getInst]]} {
            lappend gate_pins $iterm
        }
    }
    # each gate moves to the centroid of its flops, where its tree would start anyway
    foreach iterm $gate_pins {
        set gate [$iterm getInst]
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [location_um $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        $gate setLocation [expr {round($sum_x / $loads * $dbu)}] [expr {round($sum_y / $loads * $dbu)}]
        $gate setPlacementStatus PLACED
    }
    foreach iterm $gate_pins {
        set target [location_um $iterm]
        set gate_count [expr {max(1, int(ceil([distance $centre $target] / $spacing)))}]
        set gate_tap [trunk $trunk_end gate[llength $gate_taps] [list $centre [list $centre_x [lindex $target 1]] $target] $gate_count]
        $iterm disconnect
        $iterm connect $gate_tap
        lappend gate_taps [$gate_tap getName]
        utl::info FLW 939 [format "%s at %.0f %.0f, from the trunk's end through %d buffers" [[$iterm getInst] getName] {*}$target [expr {$gate_count + 1}]]
    }
}

# sinks by quadrant, each branch aimed at the centroid of its own sinks
set sinks [dict create sw {} se {} nw {} ne {}]
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::trunk_cells [$iterm getInst]] >= 0} continue
    lassign [location_um $iterm] x y
    dict lappend sinks [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}] $iterm
}
set targets {}
set branch_count 1
dict for {quadrant iterms} $sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location_um $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    dict set targets $quadrant $target
    set branch_count [expr {max($branch_count, int(ceil([distance $centre $target] / $spacing)))}]
}

# the four branches take the same number of buffers, so that their delays stay alike
# With the gates on branches of their own the quadrants share one buffer at the trunk's end, which keeps its fanout
# within the kit's limit of 8; their flops come early and are evened out below all the same.
set quadrant_root $trunk_end
if {[llength $gate_taps]} {
    set quadrant_root [trunk $trunk_end quadrants [list $centre $centre] 0]
}
set tap_nets {}
dict for {quadrant iterms} $sinks {
    set target [dict get $targets $quadrant]
    set tap [trunk $quadrant_root $quadrant [list $centre [list $centre_x [lindex $target 1]] $target] $branch_count]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    utl::info FLW 941 [format "branch %s: %d sinks, tap at %.0f %.0f" $quadrant [llength $iterms] {*}$target]
}
set_dont_touch [get_cells [lmap inst $::trunk_cells { $inst getName }]]

# trees behind the unit clock gates first, so that the trees below the taps see their delay and balance against it
# The trees take no inverters, because the flow splits a tree's inverters at the registers after this hook. A
# register-bank gate drives its leaf itself and gets no tree, and the trees above count its delay as the flops'.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]] && ![bank_gate $inst]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 -max_skew 0.3 -no_inverters

# with CLOCK_GATE_TREE_EDGE a buffer above the leaves of a gate's tree whose edge is slower than that is sized up
# The deepest gated trees set the insertion delay of the whole clock, and their first levels come out as small
# buffers driving long wires. Only the gated trees exist at this point.
if {[info exists ::env(CLOCK_GATE_TREE_EDGE)]} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_buf_16" && [get_property [get_pins $name/X] slew_max] > $::env(CLOCK_GATE_TREE_EDGE)} {
            utl::info FLW 956 "$name sized up from $master"
            replace_cell $name sg13g2_buf_16
        }
    }
}
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm pclk] getNet] getName]] -sink_clustering_size 8 -max_skew 0.3 -no_inverters -clone_clock_gates
estimate_parasitics -placement

# the branches are evened out, a buffer in front of a tap for each 0.12 ns that its flops come early on average
set tap_means {}
foreach tap [concat $tap_nets $gate_taps] {
    set arrivals [flop_arrivals [$block findNet $tap]]
    dict set tap_means $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
dict for {tap mean} $tap_means {
    set count [expr {int(round(($latest - $mean) / 0.12))}]
    set driver [[driver_of [$block findNet $tap]] getInst]
    lassign [$driver getLocation] x y
    set loads {}
    foreach iterm [[$block findNet $tap] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_name $iterm]
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${tap}_balance$index -net_name ${tap}_balance$index
    }
    utl::info FLW 946 [format "%s: flops %.3f ns on average, %d buffers added" $tap $mean $count]
}
estimate_parasitics -placement

# a small buffer of the tree left with a long wire is sized up, because its slow edge makes its registers late
# This comes before the srams are hung: sized afterwards, one such buffer took 0.13 ns off the srams below it.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.2} {
        utl::info FLW 945 "[$inst getName] sized up from [[$inst getMaster] getName]"
        replace_cell [$inst getName] sg13g2_buf_8
    }
}
estimate_parasitics -placement

# sram clocks lead the flops of clk by SRAM_CLOCK_LEAD, which gives the read paths that much more of the period,
# but never by more than CLOCK_SKEW_WINDOW before the latest flop
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set target [expr {max($mean - $::env(SRAM_CLOCK_LEAD), $latest - $::env(CLOCK_SKEW_WINDOW))}]
utl::info FLW 942 [format "flop clock arrival %.3f ns mean, %.3f ns latest, sram clock target %.3f ns" $mean $latest $target]

# each sram pin gets a buffer of its own from the latest tree net whose arrival, with the buffer and the wire,
# is not after the target, or else from the earliest; nets within 600 um are taken if one of them fits
set index 0
foreach entry $sram_pins {
    lassign $entry iterm root
    lassign [location_um $iterm] pin_x pin_y
    # the rows start 40 um off a macro, so the new buffers go just beyond that on the side of the pins
    set macro_box [[$iterm getInst] getBBox]
    set below [expr {$pin_y * $dbu < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set buffer_at [list $pin_x [expr {$below ? $pin_y - 42.0 : $pin_y + 42.0}]]
    set candidates {}
    foreach candidate [tree_nets $root] {
        lassign $candidate net inversions
        if {$inversions % 2 || [string match sram_clock* [$net getName]]} continue
        set loads 0
        foreach term [$net getITerms] {
            incr loads [$term isInputSignal]
        }
        if {$loads > 6} continue
        # a buf_4 at the root of a branch slowed every flop below it by 0.2 ns once it drove three sram wires
        set driver [driver_of $net]
        if {$driver eq "" || [regexp {_buf_[124]$} [[[$driver getInst] getMaster] getName]]} continue
        set arrival [late_arrival $driver]
        set span [distance [location_um $driver] [list $pin_x $pin_y]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
        lappend candidates [list $net [expr {$arrival + 0.15 + 0.0003 * $span}] $span]
    }
    if {![llength $candidates]} {
        utl::error FLW 944 "no clock net with room for [pin_name $iterm]"
    }
    set name "sram_clock$index"
    set candidates [lsort -real -index 1 $candidates]
    set chosen ""
    foreach reach {600.0 1e9} {
        foreach candidate $candidates {
            if {[lindex $candidate 2] <= $reach && [lindex $candidate 1] <= $target} {
                set chosen $candidate
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
        set chosen [lindex $candidates 0]
    }
    # The buffer stands at the driver of the tree net, so the long wire to the pin loads the buffer and not the tree:
    # hung near the pins, three srams on one tap made every flop of that quadrant 0.15 ns later.
    # The guess above misses wires led round the macros, so a net that brings the pin in late gives way to an earlier one.
    set trials {}
    foreach candidate [lreverse $candidates] {
        if {[lindex $candidate 1] <= [lindex $chosen 1]} {
            lappend trials $candidate
        }
    }
    set trials [lrange $trials 0 3]
    foreach candidate $trials {
        set best [lindex $candidate 0]
        $iterm connect $best
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [pin_name $iterm]] -location [location_um [driver_of $best]] \
            -buffer_name $name -net_name $name]
        estimate_parasitics -placement
        if {[late_arrival $iterm] <= $target + 0.05 || $candidate eq [lindex $trials end]} break
        remove_buffers [list $buffer]
        $iterm disconnect
    }
    # a long lead is cut by a cell at a time in front of the pin, a delay cell while over 0.4 ns is left
    for {set extra 0} {$extra < 10 && [late_arrival $iterm] < $target - 0.06} {incr extra} {
        set cell [expr {[late_arrival $iterm] < $target - 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        insert_buffer -buffer_cell $cell -load_pins [list [pin_name $iterm]] -location $buffer_at \
            -buffer_name ${name}_delay$extra -net_name ${name}_delay$extra
        estimate_parasitics -placement
    }
    utl::info FLW 943 [format "%s from %s, arrival %.3f ns" [pin_name $iterm] [$best getName] [late_arrival $iterm]]
    incr index
}

global_connect
