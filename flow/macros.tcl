source $::env(DESIGN_DIR)/layout.tcl

lassign [::layout::core_box] core_lx core_ly core_ux core_uy
set plan [::layout::plan [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach {name master_name orientation} $::layout::macros {
    set inst [::layout::find_macro $name $master_name]
    lassign [dict get $plan $name] x y
    set x [expr {$core_lx + $x}]
    set y [expr {$core_ly + $y}]
    $inst setOrient $orientation
    # setLocation takes the lower left corner of the turned outline, which MX leaves in place
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 901 "[format {%-8s %-32s %-3s at %8.2f %8.2f} $name $master_name $orientation $x $y]"
}

foreach {name master_name orientation} $::layout::macros {
    set inst [::layout::find_macro $name $master_name]
    set halo [expr {round($::layout::halo * $dbu)}]
    set box [$inst getBBox]
    foreach {other_name other_master other_orientation} $::layout::macros {
        if {$other_name eq $name} continue
        set other [[::layout::find_macro $other_name $other_master] getBBox]
        set apart_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
        set apart_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
        if {max($apart_x, $apart_y) < $halo} {
            utl::error FLW 902 "$name and $other_name are less than $::layout::halo um apart"
        }
    }
}

# all wires between the snapshot and sum bands pass east of the west stack, so cells there are kept sparse
if {[info exists ::env(WEST_CHANNEL_DENSITY)]} {
    lassign [dict get $plan west_channel] x0 y0 x1 y1
    create_blockage -region [list [expr {$core_lx + $x0}] [expr {$core_ly + $y0}] [expr {$core_lx + $x1}] [expr {$core_ly + $y1}]] \
        -max_density $::env(WEST_CHANNEL_DENSITY)
    utl::info FLW 903 [format "channel east of the west stack, %.0f %.0f to %.0f %.0f, at most %s%% cells" $x0 $y0 $x1 $y1 $::env(WEST_CHANNEL_DENSITY)]
}

# room between each macro's pin edge and the gcell line on its far side, which the router's pin access needs
if {[info exists ::env(MACRO_PIN_CLEARANCE)]} {
    set gcell $::env(ROUTING_GCELL)
    set die_ly [expr {[[[ord::get_db_block] getDieArea] yMin] / double($dbu)}]
    foreach {name master_name orientation} $::layout::macros {
        set box [[::layout::find_macro $name $master_name] getBBox]
        set low [expr {fmod([$box yMin] / double($dbu) - $die_ly, $gcell)}]
        set high [expr {$gcell - fmod([$box yMax] / double($dbu) - $die_ly, $gcell)}]
        set room [expr {$orientation eq "MX" ? $high : $low}]
        utl::info FLW 904 [format "%-8s pin edge %.2f um clear of the gcell line" $name $room]
        if {$room < $::env(MACRO_PIN_CLEARANCE)} {
            utl::warn FLW 905 "$name has its pins within $::env(MACRO_PIN_CLEARANCE) um of a gcell line"
        }
    }
}
