lassign $argv out_dir slot_cycles threads

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# cells, as in synth.tcl
set clock_gating [expr {[info exists ::env(CLOCK_GATE_MIN_BITS)] && $::env(CLOCK_GATE_MIN_BITS) ne ""}]
set dont_use {sg13g2_sdf* sg13g2_dfrbpq_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
if {$clock_gating} {
    set dont_use [lsearch -all -inline -not -exact $dont_use sg13g2_slgcp_1]
}
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# units kept apart, so that the cell report is split by module
# Engines, reciprocals, CORDICs and synchronizers are left to flatten into the unit that holds them.
set_keep_hierarchy {doa_window doa_covariance doa_solve doa_root doa_angle doa_track doa_result doa_apb doa_regs
    doa_sram_snap doa_sram_sum doa_sram_track doa_sram_table doa_clock_gate}

# design
# the grade's defines come from its design file, and the slot length given here is the one they set
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top arnica_doa {*}$defines -parameter SLOT_CYCLES=$slot_cycles {*}$::env(SYNTH_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff constraints/arnica_doa_func.sdc

# register-bank gates, the grade only, as in synth.tcl
if {$clock_gating} {
    read_sdc $::env(CLOCK_GATE_SDC)
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS) -except $::env(CLOCK_GATE_EXCEPT)
}

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_cell_usage -flat > $out_dir/synth_cells_flat.txt
