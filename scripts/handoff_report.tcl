set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# worst setup slack of the paths between the solve engines, the root engines and the angle unit
proc hand_off {label from to} {
    set arguments {}
    if {$from ne ""} {
        set starts [get_cells -quiet $from]
        if {[llength $starts] == 0} {
            puts [format "%-44s no cells match %s" $label $from]
            return
        }
        lappend arguments -from $starts
    }
    set ends [get_cells -quiet $to]
    if {[llength $ends] == 0} {
        puts [format "%-44s no cells match %s" $label $to]
        return
    }
    lappend arguments -to $ends
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-44s no timed path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-44s slack %7.3f ns  from %s  to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

hand_off "solve engines to solve outputs" {u_solve.g_engine*} {u_solve.root_*}
hand_off "solve outputs to root engines" {u_solve.root_*} {u_root.g_engine*}
hand_off "root engines to held results" {u_root.g_engine*} {u_root.ready_*}
hand_off "root engines to collect register" {u_root.g_engine*} {u_root.angle_*}
hand_off "held results to collect register" {u_root.ready_*} {u_root.angle_*}
hand_off "collect register to angle unit" {u_root.angle_*} {u_angle.*}
report_wns -digits 3
report_tns -digits 3
