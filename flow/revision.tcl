# ECO revision: res_valid and res_data leave the east edge for the east end of the south edge, and each result net
# gets a chain of buffers along its new route. Only the new buffers are placed; every other cell keeps its place,
# and only the result nets are routed again.

# libraries, the base layout and its extraction
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set result_ports {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend result_ports "res_data\[$bit\]"
}
lappend result_ports res_valid

proc pin_center {port} {
    upvar 1 block block dbu dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]

# new pin places
# The pins keep the pitch they had on the east edge and end at the core's east edge, res_data[0] westmost and
# res_valid eastmost. The base's plan keeps the south edge free of macros east of x 1,650 of its 2,165 um core,
# and the grade's east of x 1,650 of its core (REVISION_FREE_X); neither may reach west of the die's centre line.
# A free edge west of the centre line is refused. The pins start east of the free edge, so they stay in the east
# half too, whereas a stop on the pins alone could not catch a wrong setting on either layout.
set old_first [pin_center "res_data\[0\]"]
set old_last [pin_center res_valid]
set pitch [expr {abs([lindex $old_last 1] - [lindex $old_first 1]) / ([llength $result_ports] - 1)}]
if {[info exists ::env(REVISION_FREE_X)]} {
    set free_x [expr {$core_lx + $::env(REVISION_FREE_X)}]
} else {
    set free_x [expr {$core_lx + 1650.0 / 2165.0 * ($core_ux - $core_lx)}]
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
if {$free_x < $centre_x} {
    utl::error FLW 975 [format "the free edge at x %.2f um lies west of the die's centre line at %.2f um" $free_x $centre_x]
}
set west_x [expr {$core_ux - ([llength $result_ports] - 0.5) * $pitch}]
if {$west_x < $free_x} {
    utl::error FLW 970 [format "the result pins would start at x %.2f um, west of the free edge at %.2f um" $west_x $free_x]
}
utl::info FLW 971 [format "result pins on Metal2 at a pitch of %.3f um from x %.2f um, the free edge starting at %.2f um" $pitch $west_x $free_x]

source $::env(DESIGN_DIR)/fastroute.tcl
global_route -start_incremental

set last_id 0
foreach inst [$block getInsts] {
    set last_id [expr {max($last_id, [$inst getId])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

# pins
set x $west_x
foreach port $result_ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $die_ly] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# buffer chains
# Each chain starts beside the buffer that drove the old pin, runs west at that height and then south, and its last
# buffer stands in the first row above the pin. The old output and hold buffers stay where they are.
set buffer_cell $::env(BUFFER_CELL)
set spacing $::env(BUFFER_SPACING)
set row_height 3.78
set changed_nets {}
foreach port $result_ports {
    set net [[$block findBTerm $port] getNet]
    set box [[driver $net] getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [pin_center $port] end_x
    set end_y [expr {$core_ly + $row_height / 2}]
    set across [expr {abs($start_x - $end_x)}]
    set length [expr {$across + abs($start_y - $end_y)}]
    set count [expr {int(ceil($length / $spacing)) + 1}]
    set lead 10.0
    set name "revision_[string map {[ {} ] {}} $port]"
    # an output buffer of the base that drives its pin directly is dont_touch, which would refuse the first buffer
    set first_driver [driver $net]
    set guarded [$first_driver isDoNotTouch]
    $first_driver setDoNotTouch 0
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$lead + ($length - $lead) * ($step - 1) / ($count - 1)}]
        if {$along <= $across} {
            set location [list [expr {$start_x + ($end_x - $start_x) * $along / $across}] $start_y]
        } else {
            set location [list $end_x [expr {$start_y - ($along - $across)}]]
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
            -buffer_name ${name}_$step -net_name ${name}_${step}_net
        # the command appends a serial number to both names, which the netlist does not need
        set buffer [driver $net]
        $buffer rename ${name}_$step
        [[$buffer findITerm A] getNet] rename ${name}_${step}_net
        lappend changed_nets ${name}_${step}_net
    }
    $first_driver setDoNotTouch $guarded
    lappend changed_nets [$net getName]
    utl::info FLW 972 [format "%s: %d buffers over %.0f um" $port $count $length]
}

# repair of the result paths
# Every other cell and net is dont_touch meanwhile, so repair can only size and add buffers on the chains.
set guarded_insts {}
foreach inst [$block getInsts] {
    if {[$inst getId] <= $last_id && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend guarded_insts $inst
    }
}
set guarded_nets {}
foreach net [$block getNets] {
    if {[$net getName] ni $changed_nets && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend guarded_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
foreach inst $guarded_insts {
    $inst setDoNotTouch 0
}
foreach net $guarded_nets {
    $net setDoNotTouch 0
}

set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst getId] > $last_id} {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend changed_nets [[$iterm getNet] getName]
            }
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
utl::info FLW 973 "[llength $new_insts] cells added, [llength $changed_nets] nets changed"

# fill around the new cells
# Fill in a box around the new cells is lifted, the new cells are legalized with every other cell locked, and the
# lifted fill is put back under its own name wherever no new cell took its place. Only the gaps that are left get new fill.
set margin [expr {30.0 * $dbu}]
set lx 1e12
set ly 1e12
set ux -1e12
set uy -1e12
foreach inst $new_insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin] - $margin)}]
    set ly [expr {min($ly, [$box yMin] - $margin)}]
    set ux [expr {max($ux, [$box xMax] + $margin)}]
    set uy [expr {max($uy, [$box yMax] + $margin)}]
}
set lifted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} continue
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getId] <= $last_id && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set taken {}
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $lifted {
    lassign $fill name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
utl::info FLW 974 "[llength $lifted] fill cells lifted, $restored put back"
filler_placement $::env(FILL_CELLS)
global_connect

# routing of the changed nets
foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
if {[check_antennas]} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}

write_db $::env(REVISION_DB)
write_sdc $::env(REVISION_SDC_OUT)
