set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)

# constraints, where a pattern that matches nothing stops the run under --no-guess
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
check_run -last {clocked timed}

# macros fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 8} {
    lappend faults "[llength $macros] macros, 8 planned"
}
if {[llength $faults]} {
    check_run -note [list macros fail [join $faults "; "]]
} else {
    check_run -note [list macros pass "[llength $macros] macros fixed inside the core, on the grid and apart"]
}

# supply pins on supply nets
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    check_run -note [list supply_pins fail "[llength $open] supply pins on no supply net, first [lrange $open 0 4]"]
} else {
    check_run -note [list supply_pins pass "every supply pin is on its supply net"]
}

# grid and macro pins
# The cells are not legal before detailed placement, so they are taken off the rows and the grid check judges the macros alone.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_run -note [list grid_$net fail "$net grid or macro pins cut off: $message"]
    } else {
        check_run -note [list grid_$net pass "$net grid whole, every macro pin on it"]
    }
}
