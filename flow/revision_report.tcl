# slack of every result and snapshot port at the slow corner (setup) and the fast corner (hold), with the worst path of each

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
}

set report [open $::env(REPORT) w]
puts $report "port\tsetup_slow_ns\thold_fast_ns"
foreach group {res snap} {
    set ports [lsort -dictionary [lmap port [get_ports ${group}_*] { get_full_name $port }]]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach port $ports {
        if {$group eq "res"} {
            set setup [get_property [find_timing_paths -to [get_ports $port] -path_delay max -corner slow] slack]
            set hold [get_property [find_timing_paths -to [get_ports $port] -path_delay min -corner fast] slack]
        } else {
            set setup [get_property [find_timing_paths -from [get_ports $port] -path_delay max -corner slow] slack]
            set hold [get_property [find_timing_paths -from [get_ports $port] -path_delay min -corner fast] slack]
        }
        puts $report [format "%s\t%.3f\t%.3f" $port $setup $hold]
        if {$setup < $worst_setup} { set worst_setup $setup; set setup_port $port }
        if {$hold < $worst_hold} { set worst_hold $hold; set hold_port $port }
    }
    puts $report [format "worst %s_* setup %.3f ns at %s, hold %.3f ns at %s" $group $worst_setup $setup_port $worst_hold $hold_port]
}
close $report

# the worst result path of each kind, for the record
report_checks -to [get_ports {res_valid res_data[*]}] -path_delay max -corner slow -fields {cap slew} -digits 3 >> $::env(REPORT)
report_checks -to [get_ports {res_valid res_data[*]}] -path_delay min -corner fast -fields {cap slew} -digits 3 >> $::env(REPORT)
