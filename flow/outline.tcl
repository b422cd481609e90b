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

# die and core of each level, fixed at its first routed layout, as {lx ly ux uy} in um
# The die stays off the origin by what whole sites and rows leave of the margins, as it was when the figures were derived.
set fixed {
    arnica_doa {{0.16 2.68 2657.12 1773.92} {20.16 22.68 2637.12 1753.92}}
    arnica_doa_s16 {{0.16 2.68 2985.92 1993.16} {20.16 22.68 2965.92 1973.16}}
}

# derived outline: cells and macros at the starting utilization, a 3:2 die, whole rows and sites
# The core is W = 1.5 H + margin wide, so its area A fixes H as the root of 1.5 H^2 + margin H - A = 0.
set margin $::layout::margin
set site $::layout::site_width
set row $::layout::row_height
set area [expr {($cell_area + $macro_area) / $::layout::utilization}]
set height [expr {round((-$margin + sqrt($margin * $margin + 6.0 * $area)) / 3.0 / $row) * $row}]
set width [expr {round((1.5 * $height + $margin) / $site) * $site}]
set core_lx [expr {ceil($margin / $site - 1e-9) * $site}]
set core_ly [expr {ceil($margin / $row - 1e-9) * $row}]
set derived_core [list $core_lx $core_ly [expr {$core_lx + $width}] [expr {$core_ly + $height}]]
set derived_die [lmap value $derived_core sign {-1 -1 1 1} { expr {$value + $sign * $margin} }]

set level arnica_doa
if {[info exists ::env(FLOW_LEVEL)]} {
    set level $::env(FLOW_LEVEL)
}
if {[dict exists $fixed $level]} {
    lassign [dict get $fixed $level] die core
    set origin fixed
} else {
    set die $derived_die
    set core $derived_core
    set origin derived
}
lassign $core core_lx core_ly core_ux core_uy
set utilization [expr {100 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "# %s outline of %s, cells %.0f um2, macros %.0f um2, %.2f%% of the core; derived core %.2f by %.2f um" \
    $origin $level $cell_area $macro_area $utilization $width $height]
puts $out [format "export DIE_AREA = %.2f %.2f %.2f %.2f" {*}$die]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" {*}$core]
close $out
