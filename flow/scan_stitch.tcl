# stitch the scan flops by location into twelve clk chains and one pclk chain
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 700
if {[info exists ::env(SCAN_CHAIN_LIMIT)]} {
    set chain_limit $::env(SCAN_CHAIN_LIMIT)
}
set clk_chains 12

if {[info exists ::env(CLOCK_GATE_LEAF_SIZE)]} {
    source $::env(DESIGN_DIR)/gate_leaves.tcl
}

# the clock port that a clock pin's net comes from, through buffers and clock gates
proc clock_source {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match *gcp* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf[rb]bp_} [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        utl::error FLW 931 "[$inst getName] is clocked from '$source', which no chain serves"
    }
    dict lappend domains $source $inst
}

# serpentine order over horizontal strips, so that each cut of the list is a compact region
proc by_location {flops strips} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set per_strip [expr {int(ceil(double([llength $placed]) / $strips))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set part [lsort -integer -index 1 $part]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        foreach entry $part {
            lappend ordered [lindex $entry 0]
        }
    }
    return $ordered
}

# the synchronizers name their first stage meta, and no chain may end on it
proc first_stage {inst} {
    string match *meta* [$inst getName]
}

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    # an input buffer that nothing reads yet carries the port into the core
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {_buf_} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
                return $out
            }
        }
    }
    return $net
}

proc output_net {inst chain} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[string map {. _ / _} [$inst getName]]_q"]
        $iterm connect $net
    }
    return $net
}

# a net left with no reader loses its tie cell
proc prune {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# the RTL ties scan_out low, so the chain's last flop takes the place of the tie cell
proc drive_scan_out {chain source} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 932 "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {_buf_} $master_name]} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect [output_net $source $chain]
        prune $tied
    } elseif {[string match sg13g2_tie* $master_name]} {
        $bterm disconnect
        $bterm connect [output_net $source $chain]
        prune $net
    } else {
        utl::error FLW 932 "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
}

# a gate that clocks only flops, at most a leaf of them, which the stitch passes over to the unit gate above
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

# the unit clock gate above a clock pin's net, or none for a flop that the tree's branches clock directly
proc clock_gate {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[string match *gcp* $master_name] && ![bank_gate $driver]} {
            return [$driver getName]
        }
        if {[string match *gcp* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {_(buf|inv)_} $master_name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# flops grouped by the subtree that will clock them, each group a serpentine of its own, the groups in a path from
# the south-west; the chains are cut from that order, so a hop changes subtree only where one group ends
proc by_subtree {flops chains} {
    source $::env(DESIGN_DIR)/layout.tcl
    lassign [::layout::core_box] core_lx core_ly core_ux core_uy
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set centre_x [expr {($core_lx + $core_ux) / 2.0 * $dbu}]
    set centre_y [expr {($core_ly + $core_uy) / 2.0 * $dbu}]
    set groups [dict create]
    foreach inst $flops {
        set gate [clock_gate [[$inst findITerm CLK] getNet]]
        if {$gate eq ""} {
            lassign [$inst getLocation] x y
            set gate [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
        }
        dict lappend groups $gate $inst
    }
    set length [expr {double([llength $flops]) / $chains}]
    set centroids {}
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centroids $gate [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        utl::info FLW 935 [format "subtree %s: %d flops" $gate [llength $members]]
    }
    set ordered {}
    set at {0.0 0.0}
    while {[dict size $centroids]} {
        set nearest ""
        dict for {gate centroid} $centroids {
            set distance [expr {abs([lindex $centroid 0] - [lindex $at 0]) + abs([lindex $centroid 1] - [lindex $at 1])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $gate
                set best $distance
            }
        }
        set at [dict get $centroids $nearest]
        dict unset centroids $nearest
        set members [dict get $groups $nearest]
        lappend ordered {*}[by_location $members [expr {max(1, int(round(2.0 * [llength $members] / $length)))}]]
    }
    return $ordered
}

# two strips a chain, and lengths that differ by one flop at most
# With SCAN_BY_SUBTREE the order follows the clock subtrees first, since a hop between two subtrees set the base's
# worst hold.
if {[info exists ::env(SCAN_BY_SUBTREE)] && $::env(SCAN_BY_SUBTREE)} {
    set clk_flops [by_subtree [dict get $domains clk] $clk_chains]
} else {
    set clk_flops [by_location [dict get $domains clk] [expr {2 * $clk_chains}]]
}
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend chains [lrange $clk_flops [expr {$chain * $total / $clk_chains}] [expr {($chain + 1) * $total / $clk_chains - 1}]]
}
lappend chains [by_location [dict get $domains pclk] 2]

set chain 0
set lengths {}
foreach flops $chains {
    # an over-long chain is stitched all the same, so that the layout goes on and the floorplan check reports it
    if {[llength $flops] > $chain_limit} {
        utl::warn FLW 933 "chain $chain holds [llength $flops] flops, over $chain_limit"
    }
    if {[first_stage [lindex $flops end]]} {
        set end [lsearch -not -all -inline [lmap inst $flops { expr {[first_stage $inst] ? "" : $inst} }] ""]
        set last [lindex $end end]
        set flops [concat [lsearch -all -inline -not -exact $flops $last] [list $last]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst $chain]
    }
    drive_scan_out $chain [lindex $flops end]
    utl::info FLW 934 "chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    lappend lengths [format %04x [llength $flops]]
    incr chain
}

# chain lengths for the shift simulation, one hexadecimal line a chain
set out [open $::env(RESULTS_DIR)/scan_lengths.hex w]
puts $out [join $lengths "\n"]
close $out
