source [file dirname [info script]]/layout.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach {name master_name orientation} $::layout::macros {
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        read_lef $sram/lef/$master_name.lef
    }
}
read_verilog $::env(NETLIST)
link_design arnica_doa

# cell area of the scan netlist, each flop counted as its scan twin
# The floorplan gives every tied pin a tie cell of its own, so a tie cell counts once for each pin it drives.
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_tie* [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        set area [expr {$area * max($loads, 1)}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# a 3:2 die with the core 20 um inside it, rows and sites whole
# Rows start on whole sites counted from the origin, so the die is moved off the origin by what that leaves over.
set core_area [expr {($cell_area + $macro_area) / $::layout::utilization}]
set margin $::layout::margin
set core_lx [::layout::snap_up $margin $::layout::site_width]
set core_ly [::layout::snap_up $margin $::layout::row_height]
set height [expr {(-$margin + sqrt($margin * $margin + 6 * $core_area)) / 3}]
set height [expr {round($height / $::layout::row_height) * $::layout::row_height}]
set width [expr {1.5 * ($height + 2 * $margin) - 2 * $margin}]
set width [expr {round($width / $::layout::site_width) * $::layout::site_width}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "# cells %.0f um2, macros %.0f um2, %.2f%% of the core" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $out [format "export DIE_AREA = %.2f %.2f %.2f %.2f" [expr {$core_lx - $margin}] [expr {$core_ly - $margin}] [expr {$core_lx + $width + $margin}] [expr {$core_ly + $height + $margin}]]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_lx $core_ly [expr {$core_lx + $width}] [expr {$core_ly + $height}]]
close $out
