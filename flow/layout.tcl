namespace eval ::layout {
    variable halo 40.0
    variable margin 20.0
    variable utilization 0.53
    variable site_width 0.48
    variable row_height 3.78

    # instance, macro and orientation of each planned macro
    variable macros {
        u_snap0 RM_IHPSG13_1P_512x64_c2_bm_bist MX
        u_snap1 RM_IHPSG13_1P_512x64_c2_bm_bist MX
        u_snap2 RM_IHPSG13_1P_512x64_c2_bm_bist R0
        u_sum2  RM_IHPSG13_2P_512x32_c2_bm_bist MX
        u_sum0  RM_IHPSG13_2P_512x32_c2_bm_bist R0
        u_sum1  RM_IHPSG13_2P_512x32_c2_bm_bist R0
        u_track RM_IHPSG13_1P_256x48_c2_bm_bist R0
        u_table RM_IHPSG13_1P_512x16_c2_bm_bist MX
    }
}

proc ::layout::snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# macro sizes from the loaded LEF, as {width height} in um
proc ::layout::macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# lower left corners in core coordinates, and the bands and pin windows between the macros
proc ::layout::plan {core_width core_height} {
    variable halo
    variable site_width
    variable row_height
    lassign [macro_size RM_IHPSG13_1P_512x64_c2_bm_bist] snap_w snap_h
    lassign [macro_size RM_IHPSG13_2P_512x32_c2_bm_bist] sum_w sum_h
    lassign [macro_size RM_IHPSG13_1P_256x48_c2_bm_bist] track_w track_h
    lassign [macro_size RM_IHPSG13_1P_512x16_c2_bm_bist] table_w table_h

    # the snapshot band and the sum band share the height left by the west stack
    set stack [expr {2 * $snap_h + 2 * $sum_h + 5 * $halo}]
    set band [expr {($core_height - $stack) / 2}]
    if {$band < 100} {
        error "core height $core_height leaves bands of $band um between the west macros"
    }

    set snap2_y [snap_up [expr {$snap_h + 2 * $halo + $band}] $row_height]
    set sum2_y [snap_up [expr {$snap2_y + $snap_h + $halo}] $row_height]
    set north_y [expr {$core_height - $sum_h}]
    set snap1_x [snap_up [expr {$snap_w + $halo}] $site_width]
    set pin_gap 230.0
    set sum1_x [snap_up [expr {$sum_w + 2 * $halo + $pin_gap}] $site_width]
    set track_y [snap_up [expr {$snap2_y + 125.0}] $row_height]
    # The router's gcell lines count from the die's corner. A pin edge just above one leaves the pins in a gcell row
    # that the macro fills, and global routes then reach them only over the macro from its side, hundreds of um long.
    if {[info exists ::env(MACRO_PIN_CLEARANCE)]} {
        variable margin
        while {fmod($track_y + $margin, $::env(ROUTING_GCELL)) < $::env(MACRO_PIN_CLEARANCE)} {
            set track_y [expr {$track_y + $row_height}]
        }
    }
    set table_y [snap_up [expr {$track_y + $track_h + $halo}] $row_height]

    set plan [dict create]
    dict set plan u_snap0 [list 0.0 0.0]
    dict set plan u_snap1 [list $snap1_x 0.0]
    dict set plan u_snap2 [list 0.0 $snap2_y]
    dict set plan u_sum2 [list 0.0 $sum2_y]
    dict set plan u_sum0 [list 0.0 $north_y]
    dict set plan u_sum1 [list $sum1_x $north_y]
    dict set plan u_track [list [expr {$core_width - $track_w}] $track_y]
    dict set plan u_table [list [expr {$core_width - $table_w}] $table_y]

    dict set plan snapshot_band [list [expr {$snap_h + $halo}] [expr {$snap2_y - $halo}]]
    dict set plan sum_band [list [expr {$sum2_y + $sum_h + $halo}] [expr {$north_y - $halo}]]
    dict set plan result_window [list [expr {$snap_h + $halo}] [expr {$track_y - $halo}]]
    dict set plan north_window [list [expr {$sum_w + $halo}] [expr {$sum1_x - $halo}]]
    dict set plan west_channel [list [expr {$snap_w + $halo}] [expr {$snap2_y - $halo}] [expr {$snap_w + $halo + 250.0}] \
        [expr {$sum2_y + $sum_h + $halo}]]
    dict set plan north_east_window [list [expr {$sum1_x + $sum_w + $halo}] [expr {$sum1_x + $sum_w + $halo + $pin_gap}]]
    return $plan
}

# core box in um as {lx ly ux uy}
proc ::layout::core_box {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}

# the placed instance of one planned macro, found by its wrapper's name and its master
proc ::layout::find_macro {name master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[lsearch -exact [split [$inst getName] "./"] $name] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $name, found [llength $found]"
    }
    return [lindex $found 0]
}
