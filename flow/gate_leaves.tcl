# register-bank gates by location
# Synthesis splits a bank among its gates in bit order. Here each bank's flops are dealt out again by location, at most
# CLOCK_GATE_LEAF_SIZE and CLOCK_GATE_LEAF_CAP (pF) to a gate, and each gate stands at the centroid of its leaf, so
# that it takes the place of the leaf buffer that the tree would have put there. A gate drives its leaf alone.
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_size $::env(CLOCK_GATE_LEAF_SIZE)
set ::leaf_cap $::env(CLOCK_GATE_LEAF_CAP)
set ::flop_clock_cap 0.00294
set ::clock_wire_cap 0.000145

# the flop clock pins behind a gate, or nothing if anything else hangs there or there are too many
proc leaf_pins {gate size} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] || [llength $pins] >= $size} {
            return {}
        }
        lappend pins $iterm
    }
    return $pins
}

# a leaf's load by the placement, the wire taken at 1.4 times the half perimeter of its flops
proc leaf_load {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    expr {[llength $points] * $::flop_clock_cap + 1.4 * $span * $::clock_wire_cap}
}

# halves along the wider spread until each part fits one gate, in flops and in load
proc split_leaves {points size} {
    if {[llength $points] <= $size && [leaf_load $points] <= $::leaf_cap} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set total [llength $sorted]
    set count [expr {max(2, ($total + $size - 1) / $size)}]
    set first [expr {max(1, int(round(double($total) * ($count / 2) / $count)))}]
    concat [split_leaves [lrange $sorted 0 [expr {$first - 1}]] $size] [split_leaves [lrange $sorted $first end] $size]
}

# banks are the gates that share an enable and a clock
set banks [dict create]
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]] || ![llength [leaf_pins $inst $leaf_size]]} continue
    dict lappend banks "[[[$inst findITerm GATE] getNet] getName] [[[$inst findITerm CLK] getNet] getName]" $inst
}

# a bank with more leaves than gates gets copies of its first gate, and one with fewer loses the rest
set master [[ord::get_db] findMaster sg13g2_slgcp_1]
set moved 0
set flops 0
set added 0
set removed 0
set leaves 0
dict for {key gates} $banks {
    set points {}
    foreach gate $gates {
        foreach iterm [leaf_pins $gate $leaf_size] {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $iterm $x $y]
        }
    }
    incr flops [llength $points]
    set bank_leaves [split_leaves $points $leaf_size]
    incr leaves [llength $bank_leaves]
    set first [lindex $gates 0]
    while {[llength $gates] < [llength $bank_leaves]} {
        # a second dealing finds the copies of the first, which may now stand in another bank
        set index [llength $gates]
        while {[$block findInst "[$first getName]_leaf$index"] ne "NULL"} {
            incr index
        }
        set name "[$first getName]_leaf$index"
        set gate [odb::dbInst_create $block $master $name]
        foreach pin {CLK GATE SCE} {
            [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect [odb::dbNet_create $block "${name}_clock"]
        lappend gates $gate
        incr added
    }
    foreach gate $gates leaf $bank_leaves {
        set net [[$gate findITerm GCLK] getNet]
        if {![llength $leaf]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $leaf {
            lassign $point iterm x y
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $gate setLocation [expr {round($sum_x / [llength $leaf])}] [expr {round($sum_y / [llength $leaf])}]
        $gate setPlacementStatus PLACED
    }
    foreach gate [lrange $gates [llength $bank_leaves] end] {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::info FLW 937 "[dict size $banks] register banks, $flops flops in $leaves leaves, $added gates copied and $removed removed, $moved flops moved to another gate of their bank"

# the copies join the supply nets, as every cell did at the floorplan
global_connect
