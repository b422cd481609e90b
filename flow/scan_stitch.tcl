# stitch the scan flops by location into twelve clk chains and one pclk chain
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 700
set clk_chains 12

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

# two strips a chain, and lengths that differ by one flop at most
set clk_flops [by_location [dict get $domains clk] [expr {2 * $clk_chains}]]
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
