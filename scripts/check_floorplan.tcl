# a miss whose key stands in signoff/pending is reported but does not fail the check
set failures {}
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(check_floorplan_\w+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}
set item general
proc fail {message} {
    if {"check_floorplan_$::item" in $::pending} {
        puts "PENDING $message (check_floorplan_$::item)"
        return
    }
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}
proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

# flow settings, a grade's own file after the base's
set settings {NORTH_PIN_WINDOW north_window SCAN_CHAIN_LIMIT 700}
foreach path $::env(FLOW_CONFIG) {
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
expect {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2 Metal3 Metal4 Metal5}} "lowest signal layer is [dict get $settings MIN_ROUTING_LAYER]"
expect {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} "highest signal layer is [dict get $settings MAX_ROUTING_LAYER]"
expect {[dict get $settings MACRO_PLACE_HALO] eq "40 40"} "macro halo is [dict get $settings MACRO_PLACE_HALO] um"

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy

# fixed outline of each level, die and core
set outlines {
    arnica_doa {{0.16 2.68 2657.12 1773.92} {20.16 22.68 2637.12 1753.92}}
    arnica_doa_s16 {{0.16 2.68 2985.92 1993.16} {20.16 22.68 2965.92 1973.16}}
}
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "arnica_doa"}]
set die [list $die_lx $die_ly $die_ux $die_uy]
set core [list $core_lx $core_ly $core_ux $core_uy]
if {[dict exists $outlines $level]} {
    lassign [dict get $outlines $level] die_wanted core_wanted
    expect {[lmap a $die b $die_wanted { near $a $b 0.005 }] eq {1 1 1 1}} [format "die %.2f %.2f %.2f %.2f, %.2f by %.2f um" {*}$die [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
    expect {[lmap a $core b $core_wanted { near $a $b 0.005 }] eq {1 1 1 1}} [format "core %.2f %.2f %.2f %.2f, %.2f by %.2f um" {*}$core [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
} else {
    fail [format "no fixed outline for %s: die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f" $level {*}$die {*}$core]
}

# utilization of the core, measured and not judged, since the outline no longer follows the netlist
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_df* [$master getName]]} {
        incr plain_flops
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "note utilization %.2f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
expect {$plain_flops == 0} "$plain_flops flops without scan after the floorplan"

if {$::env(CHECK_STAGE) eq "placed"} {
    # macros: name, orientation, where it must sit
    set planned {
        u_snap0 MX {west south}
        u_snap1 MX {south}
        u_snap2 R0 {west}
        u_sum2  MX {west}
        u_sum0  R0 {west north}
        u_sum1  R0 {north}
        u_track R0 {east}
        u_table MX {east}
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach {name orientation flush} $planned {
            if {[lsearch -exact [split [string map {\\ ""} [$inst getName]] "./"] $name] >= 0} {
                dict lappend macros $name $inst
            }
        }
    }
    set edges [dict create west $core_lx south $core_ly east $core_ux north $core_uy]
    foreach {name orientation flush} $planned {
        if {![dict exists $macros $name] || [llength [dict get $macros $name]] != 1} {
            fail "one macro under $name"
            continue
        }
        set inst [dict get $macros $name]
        lassign [box_um [$inst getBBox]] lx ly ux uy
        expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], planned $orientation"
        expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
        expect {$lx >= $core_lx && $ly >= $core_ly && $ux <= $core_ux && $uy <= $core_uy} "$name lies inside the core"
        set grid [[ord::get_db_tech] getManufacturingGrid]
        expect {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0} "$name is on the manufacturing grid"
        foreach side $flush {
            set at [dict get {west 0 south 1 east 2 north 3} $side]
            expect {[near [lindex [list $lx $ly $ux $uy] $at] [dict get $edges $side] 0.01]} "$name is flush with the core's $side edge"
        }
        dict set boxes $name [list $lx $ly $ux $uy]
    }

    # 40 um between macros, and their halos free of cells
    set names [dict keys $boxes]
    foreach first $names {
        foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
            lassign [dict get $boxes $first] alx aly aux auy
            lassign [dict get $boxes $second] blx bly bux buy
            set apart [expr {max($blx - $aux, $alx - $bux, $bly - $auy, $aly - $buy)}]
            expect {$apart >= 40.0 - 0.01} [format "%s and %s are %.2f um apart" $first $second $apart]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box_um [$inst getBBox]] lx ly ux uy
        dict for {name box} $boxes {
            lassign $box mlx mly mux muy
            if {$ux > $mlx - 40.0 + 0.01 && $lx < $mux + 40.0 - 0.01 && $uy > $mly - 40.0 + 0.01 && $ly < $muy + 40.0 - 0.01} {
                incr intruders
            }
        }
    }
    expect {$intruders == 0} "$intruders cells inside the 40 um halos"
    set south_east 0
    dict for {name box} $boxes {
        lassign $box lx ly ux uy
        if {$ly < $core_ly + 40.0 && $ux > $core_lx + 1650.0} {
            incr south_east
        }
    }
    expect {$south_east == 0} "south edge east of x 1650 free of macros"

    # pins: side, window and order
    proc pin_centre {name} {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    proc pin_layer {name} {
        set bterm [[ord::get_db_block] findBTerm $name]
        [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
    }
    lassign [dict get $boxes u_snap0] - - - snap0_top
    lassign [dict get $boxes u_snap2] - snap2_bottom
    lassign [dict get $boxes u_track] - track_bottom
    lassign [dict get $boxes u_sum0] - - sum0_right
    lassign [dict get $boxes u_sum1] sum1_left - sum1_right
    if {[dict get $settings NORTH_PIN_WINDOW] eq "north_east_window"} {
        set north_low [expr {$sum1_right + 40.0}]
        set north_high $core_ux
    } else {
        set north_low [expr {$sum0_right + 40.0}]
        set north_high [expr {$sum1_left - 40.0}]
    }
    set west {}
    set east {}
    set north {}
    set misplaced {}
    set high_layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} {
            lappend misplaced "$name (no pin)"
            continue
        }
        lassign [pin_centre $name] x y
        if {[pin_layer $name] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            lappend high_layers $name
        }
        if {[string match snap_* $name]} {
            if {![near $x $die_lx 1.0] || $y < $snap0_top + 40.0 || $y > $snap2_bottom - 40.0} { lappend misplaced $name }
            lappend west [list $name $y]
        } elseif {[string match res_* $name]} {
            if {![near $x $die_ux 1.0] || $y < $snap0_top + 40.0 || $y > $track_bottom - 40.0} { lappend misplaced $name }
            lappend east [list $name $y]
        } else {
            if {![near $y $die_uy 1.0] || $x < $north_low || $x > $north_high} { lappend misplaced $name }
            lappend north [list $name $x]
        }
    }
    expect {[llength $misplaced] == 0} "pins outside their edge window: [llength $misplaced] [lrange $misplaced 0 4]"
    expect {[llength $high_layers] == 0} "pins above Metal5: [llength $high_layers]"
    set order {}
    foreach bit [lsort -integer [lmap entry $west { if {[regexp {^snap_data\[(\d+)\]$} [lindex $entry 0] -> bit]} { set bit } else continue }]] {
        lappend order [lindex [pin_centre "snap_data\[$bit\]"] 1]
    }
    expect {$order eq [lsort -real $order] && [llength $order] == 160} "snap_data ordered by row from the south"
    set order {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend order [lindex [pin_centre "res_data\[$bit\]"] 1]
    }
    expect {$order eq [lsort -real $order]} "res_data bit 0 southmost, in order"
    set xs [lsort -real [lmap entry $north { lindex $entry 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    expect {[near [lindex [pin_centre clk] 0] $middle 0.01]} "clk in the middle of the north pins"

    # supply pins on TopMetal1, nothing on TopMetal2
    set top2 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top2 }
            }
        }
        foreach wire [list [$net getWire]] {
            if {$wire eq "NULL"} continue
        }
    }
    expect {$top2 == 0} "$top2 supply shapes on TopMetal2"
    foreach supply {VDD VSS} {
        set layers {}
        foreach bpin [[$block findBTerm $supply] getBPins] {
            foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
        }
        expect {[dict keys $layers] eq "TopMetal1"} "$supply pins on [dict keys $layers]"
    }

    # scan chains, traced from each scan_in
    set clock_of {}
    proc clock_source {net} {
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} { return "" }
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
    # the next scan input on a net, through buffers that repair may have put on the chain
    proc next_flops {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {_(buf|dlygate)} $master_name]} {
                set out [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }] 0]
                if {$out ne "" && $out ne "NULL"} { lappend found {*}[next_flops $out] }
            }
        }
        return $found
    }
    proc reaches_port {net port} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [reaches_port [$term getNet] $port]} { return 1 }
                }
            }
        }
        return 0
    }
    set chains 13
    foreach bus {scan_in scan_out} {
        set width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$bus\\\[*"]]
        expect {$width == $chains} "$bus has $width bits"
    }
    set stitched {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops {}
        set domains {}
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        while {$net ne "NULL"} {
            set next [next_flops $net]
            if {[llength $next] != 1} break
            set inst [lindex $next 0]
            if {[dict exists $stitched [$inst getName]]} break
            dict set stitched [$inst getName] $chain
            lappend flops $inst
            dict set domains [clock_source [[$inst findITerm CLK] getNet]] 1
            set net [[$inst findITerm Q] getNet]
        }
        set length [llength $flops]
        set item chains
        expect {$length > 0 && $length <= [dict get $settings SCAN_CHAIN_LIMIT]} "chain $chain holds $length flops"
        set item general
        set wanted [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
        expect {[dict keys $domains] eq $wanted} "chain $chain is clocked by [dict keys $domains]"
        if {$length} {
            set last [lindex $flops end]
            expect {![string match *meta* [$last getName]]} "chain $chain ends on [$last getName], not on a synchronizer's first stage"
            expect {[reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} "chain $chain ends on scan_out\[$chain\]"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    expect {[dict size $stitched] == $scan_flops} "[dict size $stitched] of $scan_flops scan flops on a chain"
}

if {[llength $failures]} {
    puts "floorplan check ($::env(CHECK_STAGE)): [llength $failures] failed"
    exit 1
}
puts "floorplan check ($::env(CHECK_STAGE)): all passed"
exit 0
