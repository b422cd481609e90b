read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "ERROR: [file tail $::env(LAYOUT_DB)] holds no global route"
    exit 1
}

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
        lappend layers $layer
    }
}

# gcell edges, with the die's far corner closing the last row and column
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]

set out [open $::env(CONGESTION_OUT) w]
puts $out "# units [$block getDefUnits]"
set header {x0 y0 x1 y1}
foreach layer $layers {
    lappend header [$layer getName]_capacity [$layer getName]_usage
}
puts $out [join $header \t]
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set row [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        foreach layer $layers {
            lappend row [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
        }
        puts $out [join $row \t]
    }
}
close $out
