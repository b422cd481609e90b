source $::env(DESIGN_DIR)/layout.tcl

lassign [::layout::core_box] core_lx core_ly core_ux core_uy
set plan [::layout::plan [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# spread ports evenly over a window of one edge, the first at the low end
proc place_along {ports layer edge low high} {
    upvar 1 die_lx die_lx die_ux die_ux die_uy die_uy
    set pitch [expr {($high - $low) / [llength $ports]}]
    set at [expr {$low + $pitch / 2}]
    foreach port $ports {
        switch $edge {
            west  { set location [list $die_lx $at] }
            east  { set location [list $die_ux $at] }
            north { set location [list $at $die_uy] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# snapshot input, row 1 southmost
lassign [dict get $plan snapshot_band] low high
set west [concat [bits snap_data 160] [bits snap_group 6] snap_valid]
place_along $west Metal3 west [expr {$core_ly + $low}] [expr {$core_ly + $high}]

# result output, bit 0 southmost
lassign [dict get $plan result_window] low high
set east [concat [bits res_data 64] res_valid]
place_along $east Metal3 east [expr {$core_ly + $low}] [expr {$core_ly + $high}]

# apb, clocks, resets and scan in one gap of the north edge, clk in the middle
# The base takes the gap between u_sum0 and u_sum1; a wider core takes the one east of u_sum1, nearer its centre.
set north_window north_window
if {[info exists ::env(NORTH_PIN_WINDOW)]} {
    set north_window $::env(NORTH_PIN_WINDOW)
}
lassign [dict get $plan $north_window] low high
set apb_inputs [concat [bits apb_paddr 12] apb_psel apb_penable apb_pwrite [bits apb_pwdata 32]]
set apb_outputs [concat [bits apb_prdata 32] apb_pready apb_pslverr]
set north_west [concat $apb_inputs pclk presetn scan_mode scan_en]
set north_east [list rst_n]

# the scan ports fill in on both sides of clk, so that it keeps the middle place
set scan [concat [bits scan_in 13] [bits scan_out 13]]
set west_share [expr {([llength $north_west] + [llength $north_east] + [llength $scan] + [llength $apb_outputs]) / 2 - [llength $north_west]}]
lappend north_west {*}[lrange $scan 0 [expr {$west_share - 1}]]
lappend north_east {*}[lrange $scan $west_share end] {*}$apb_outputs
if {[llength $north_west] != [llength $north_east]} {
    utl::error FLW 911 "clk is not in the middle of the north pins"
}
set north [concat $north_west clk $north_east]
place_along $north Metal2 north [expr {$core_lx + $low}] [expr {$core_lx + $high}]
