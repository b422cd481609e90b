read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

proc find {node} {
    upvar parent parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc add_area {name kind layer area} {
    upvar $name figures
    set sum $area
    if {[dict exists $figures $kind $layer]} {
        set sum [expr {[dict get $figures $kind $layer] + $area}]
    }
    dict set figures $kind $layer $sum
}

proc by_layer {values} {
    set sorted {}
    foreach layer [lsort -command {apply {{a b} {
        expr {[[[ord::get_db_tech] findLayer $a] getNumber] - [[[ord::get_db_tech] findLayer $b] getNumber]}
    }}} [dict keys $values]] {
        dict set sorted $layer [dict get $values $layer]
    }
    return $sorted
}

# The figures of one port: the metal and cut area of its wire on each layer, and the gate and diffusion area of
# the cell pins on its net, each given on the layer at which the wire joins that cell pin to the port.
proc pin_figures {bterm} {
    global square
    set figures [dict create metal {} cut {} gate {} diff {} faults {} reached {}]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $figures
    }

    # wire shapes as nodes, each via joining its two metal boxes on the upper layer
    set nodes {}
    set edges {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                set ends {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $square}]
                    if {[$layer getType] eq "CUT"} {
                        add_area figures cut [$layer getName] $area
                    } else {
                        add_area figures metal [$layer getName] $area
                        lappend ends [llength $nodes]
                        lappend nodes [list $layer $rect]
                    }
                }
                lappend edges [list [[$via getTopLayer] getNumber] {*}$ends]
            } else {
                set layer [$shape getTechLayer]
                set area [expr {[$shape getDX] * double([$shape getDY]) / $square}]
                add_area figures metal [$layer getName] $area
                lappend nodes [list $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }

    # the port and the cell pins that carry figures in the kit's abstracts
    set port [llength $nodes]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend nodes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] port]
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set gate 0.0
        if {[$mterm hasDefaultAntennaModel]} {
            foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $entry 0]}]
            }
        }
        set diff 0.0
        foreach entry [$mterm getDiffArea] {
            set diff [expr {$diff + [lindex $entry 0]}]
        }
        set master [[$iterm getInst] getMaster]
        dict lappend figures reached "[$master getName]/[$mterm getName]"
        if {$gate == 0 && $diff == 0} {
            if {[$mterm getIoType] eq "INPUT"} {
                dict lappend figures faults "[[$iterm getInst] getName]/[$mterm getName] has no gate area in its abstract"
            }
            continue
        }
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        dict set pins [llength $nodes] [list $iterm $gate $diff]
        lappend nodes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin]
    }

    # shapes that touch on one layer join there, and so do the port and cell pins with the shapes on their layer
    for {set a 0} {$a < [llength $nodes]} {incr a} {
        lassign [lindex $nodes $a] layer_a rect_a kind_a
        for {set b [expr {$a + 1}]} {$b < [llength $nodes]} {incr b} {
            lassign [lindex $nodes $b] layer_b rect_b kind_b
            if {$layer_a ne $layer_b || ($kind_a ne "" && $kind_b ne "")} continue
            if {[touches $rect_a $rect_b]} {
                lappend edges [list [$layer_a getNumber] $a $b]
            }
        }
    }
    for {set node 0} {$node < [llength $nodes]} {incr node} {
        set parent($node) $node
    }
    set ports {}
    for {set node $port} {$node < [llength $nodes]} {incr node} {
        if {[lindex $nodes $node 2] eq "port"} {
            lappend ports $node
        }
    }
    foreach node [lrange $ports 1 end] {
        set parent($node) [lindex $ports 0]
    }

    # the layer of each join is the highest on the path from the port
    set layers {}
    foreach node $nodes {
        dict set layers [[lindex $node 0] getNumber] [lindex $node 0]
    }
    set joined {}
    set edges [lsort -integer -index 0 $edges]
    set next 0
    foreach number [lsort -integer [dict keys $layers]] {
        while {$next < [llength $edges] && [lindex $edges $next 0] <= $number} {
            lassign [lindex $edges $next] level a b
            set parent([find $a]) [find $b]
            incr next
        }
        dict for {node pin} $pins {
            if {[dict exists $joined $node] || [find $node] != [find $port]} continue
            dict set joined $node 1
            lassign $pin iterm gate diff
            set name [[dict get $layers $number] getName]
            if {$gate > 0} {
                add_area figures gate $name $gate
            }
            if {$diff > 0} {
                add_area figures diff $name $diff
            }
        }
    }
    dict for {node pin} $pins {
        if {![dict exists $joined $node]} {
            lassign $pin iterm
            dict lappend figures faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not joined to the port by its wire"
        }
    }
    foreach kind {metal cut gate diff} {
        dict set figures $kind [by_layer [dict get $figures $kind]]
    }
    return $figures
}

proc total {values} {
    set sum 0.0
    foreach {layer value} $values {
        set sum [expr {$sum + $value}]
    }
    return $sum
}

# figures of every signal pin
set signals {}
set failures 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set figures [pin_figures $bterm]
    dict set signals $name [dict create direction [$bterm getIoType] layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] {*}$figures]
    foreach problem [dict get $figures faults] {
        puts "views antenna FAIL $name: $problem"
        incr failures
    }
}

proc statements {figures} {
    set lines {}
    dict for {layer area} [dict get $figures metal] {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    }
    dict for {layer area} [dict get $figures cut] {
        lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer]
    }
    dict for {layer area} [dict get $figures diff] {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $area $layer]
    }
    set gate [dict get $figures gate]
    if {[dict get $figures direction] eq "INPUT" || [dict size $gate]} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        if {![dict size $gate]} {
            dict set gate [dict get $figures layer] 0.0
        }
        dict for {layer area} $gate {
            lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $area $layer]
        }
    }
    return $lines
}

# the abstract's pins with these figures in place of the writer's own
# Metal and cut areas are summed per layer over the routed wire, so shapes that overlap at a joint count twice.
set source [open $::env(LEF_IN)]
set target [open $::env(LEF_OUT) w]
set pin ""
set written {}
set writer {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin [expr {[dict exists $signals $name] ? $name : ""}]
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        dict set writer $pin $kind [expr {[dict exists $writer $pin $kind] ? [dict get $writer $pin $kind] + $value : $value}]
        continue
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
        continue
    } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && ![dict exists $written $pin]} {
        foreach statement [statements [dict get $signals $pin]] {
            puts $target $statement
        }
        dict set written $pin 1
    }
    puts $target $line
}
close $source
close $target
foreach name [dict keys $signals] {
    if {![dict exists $written $name]} {
        puts "views antenna FAIL pin $name has no PORT in the abstract"
        incr failures
    }
}

# per pin, and against the writer's own figures
set table [open $::env(TABLE_OUT) w]
puts $table [join {pin direction gate_um2 gate_layers diffusion_um2 diffusion_layers metal_um2 top_layer writer_gate_um2 writer_diffusion_um2 cells} "\t"]
set differing 0
dict for {name figures} $signals {
    set gate [total [dict get $figures gate]]
    set diff [total [dict get $figures diff]]
    set metal [dict get $figures metal]
    set writer_gate [expr {[dict exists $writer $name GATE] ? [dict get $writer $name GATE] : 0.0}]
    set writer_diff [expr {[dict exists $writer $name DIFF] ? [dict get $writer $name DIFF] : 0.0}]
    if {abs($gate - $writer_gate) > 1e-4 || abs($diff - $writer_diff) > 1e-4} {
        incr differing
    }
    puts $table [join [list $name [dict get $figures direction] [format %.4f $gate] [join [dict keys [dict get $figures gate]] ,] \
        [format %.4f $diff] [join [dict keys [dict get $figures diff]] ,] [format %.4f [total $metal]] \
        [lindex [dict keys $metal] end] [format %.4f $writer_gate] [format %.4f $writer_diff] \
        [join [lsort -unique [dict get $figures reached]] ,]] "\t"]
}
close $table

proc range {values} {
    if {![llength $values]} {
        return "none"
    }
    set values [lsort -real $values]
    format "%.4f to %.4f um2" [lindex $values 0] [lindex $values end]
}
foreach direction {INPUT OUTPUT} {
    set gates {}
    set diffs {}
    set metals {}
    set count 0
    set without_gate 0
    dict for {name figures} $signals {
        if {[dict get $figures direction] ne $direction} continue
        incr count
        set gate [total [dict get $figures gate]]
        if {$gate > 0} {
            lappend gates $gate
        } else {
            incr without_gate
        }
        lappend diffs [total [dict get $figures diff]]
        lappend metals [total [dict get $figures metal]]
    }
    puts "views antenna [string tolower $direction]s: $count pins, gate area [range $gates] ($without_gate reach no gate),\
        diffusion [range $diffs], own metal [range $metals]"
}
puts "views antenna: $differing pins differ from the gate or diffusion totals of write_abstract_lef, $failures faults"
if {$failures} {
    exit 1
}
