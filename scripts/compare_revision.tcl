# Compares the ECO revision's DEF with the base's, both ways and by instance name. The clock network, the drive of
# every clock sink, the macros and the pins that stay must be identical; logic cells added, removed, resized or moved
# are counted against CELL_CAP, and fill, decap and tap cells are counted apart. Any difference fails the run.
#
# LEFS, BASE_DEF, REVISION_DEF, REPORT, CELL_CAP; optional CLOCK_PORTS (clk pclk), MOVED_PORTS (res_data* res_valid),
# SRAM_CLOCK_PINS (11)

foreach lef $::env(LEFS) {
    read_lef $lef
}
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {clk pclk}}]
set moved_patterns [expr {[info exists ::env(MOVED_PORTS)] ? $::env(MOVED_PORTS) : {res_data* res_valid}}]
set sram_clock_pins [expr {[info exists ::env(SRAM_CLOCK_PINS)] ? $::env(SRAM_CLOCK_PINS) : 11}]

proc kind {master} {
    set name [$master getName]
    switch -glob -- [$master getType] {
        BLOCK* { return macro }
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
    }
    if {[string match *decap* $name]} { return decap }
    if {[regexp {_(buf|clkbuf|dly[a-z0-9]*)_} $name]} { return buffer }
    if {[regexp {_(inv|clkinv)_} $name]} { return inverter }
    if {[regexp {gcp_} $name]} { return gate }
    return logic
}

proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $nets
}

# one DEF as dictionaries: cells, clock cells with their pin nets, clock sinks with their nets, pins
proc snapshot {def} {
    upvar 1 clock_ports clock_ports
    if {[[ord::get_db] getChip] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    set block [ord::get_db_block]

    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [kind $master] [$master getName] [$inst getLocation] [$inst getOrient]]
    }

    # the tree, traced from each clock port through buffers, inverters and clock gates
    set clock_cells {}
    set sinks {}
    set front {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port is missing from $def"
        }
        lappend front [$bterm getNet]
    }
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set cell_kind [kind [$inst getMaster]]
            if {$cell_kind in {buffer inverter} || ($cell_kind eq "gate" && $pin eq "CLK")} {
                dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
                if {$cell_kind ne "gate"} continue
            }
            dict set sinks "[$inst getName]/$pin" [list [$net getName] $cell_kind]
        }
    }

    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set pins [$bterm getName] $shapes
    }
    set die [$block getDieArea]
    return [dict create cells $cells clock_cells $clock_cells sinks $sinks pins $pins \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

set differences 0
set lines {}
proc differ {text} {
    upvar 1 differences differences lines lines
    incr differences
    lappend lines "difference: $text"
}

set base [snapshot $::env(BASE_DEF)]
set revision [snapshot $::env(REVISION_DEF)]

# clock cells, both ways
set base_clock [dict get $base clock_cells]
set revision_clock [dict get $revision clock_cells]
foreach name [lsort [dict keys $base_clock]] {
    if {![dict exists $revision_clock $name]} {
        differ "clock cell $name ([lindex [dict get $base_clock $name] 0]) is not in the revision's clock network"
        continue
    }
    lassign [dict get $base_clock $name] master location orient nets
    lassign [dict get $revision_clock $name] new_master new_location new_orient new_nets
    if {$master ne $new_master} { differ "clock cell $name resized from $master to $new_master" }
    if {$location ne $new_location || $orient ne $new_orient} { differ "clock cell $name moved from $location $orient to $new_location $new_orient" }
    if {$nets ne $new_nets} { differ "clock cell $name has pin nets {$new_nets}, not {$nets}" }
}
foreach name [lsort [dict keys $revision_clock]] {
    if {![dict exists $base_clock $name]} {
        differ "clock cell $name ([lindex [dict get $revision_clock $name] 0]) is new in the clock network"
    }
}

# clock sinks, both ways
set base_sinks [dict get $base sinks]
set revision_sinks [dict get $revision sinks]
foreach sink [lsort [dict keys $base_sinks]] {
    if {![dict exists $revision_sinks $sink]} {
        differ "clock sink $sink is not on the revision's clock network"
    } elseif {[lindex [dict get $base_sinks $sink] 0] ne [lindex [dict get $revision_sinks $sink] 0]} {
        differ "clock sink $sink is driven by [lindex [dict get $revision_sinks $sink] 0], not [lindex [dict get $base_sinks $sink] 0]"
    }
}
foreach sink [lsort [dict keys $revision_sinks]] {
    if {![dict exists $base_sinks $sink]} {
        differ "clock sink $sink is new on the clock network"
    }
}
set sram_sinks 0
dict for {sink value} $base_sinks {
    if {[lindex $value 1] eq "macro"} { incr sram_sinks }
}
if {$sram_sinks != $sram_clock_pins} {
    differ "the base has $sram_sinks SRAM clock pins on its clock network, not $sram_clock_pins"
}

# outline and pins
if {[dict get $base die] ne [dict get $revision die]} {
    differ "die [dict get $revision die], not [dict get $base die]"
}
set base_pins [dict get $base pins]
set revision_pins [dict get $revision pins]
set moved {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
    set is_moved 0
    foreach pattern $moved_patterns {
        if {[string match $pattern $name]} { set is_moved 1 }
    }
    if {![dict exists $revision_pins $name]} {
        differ "pin $name is missing"
    } elseif {$is_moved} {
        lappend moved $name
    } elseif {[dict get $base_pins $name] ne [dict get $revision_pins $name]} {
        differ "pin $name has shapes {[dict get $revision_pins $name]}, not {[dict get $base_pins $name]}"
    }
}
foreach name [dict keys $revision_pins] {
    if {![dict exists $base_pins $name]} { differ "pin $name is new" }
}

# cells: macros must stay, logic cells are counted, fill, decap and tap apart
set base_cells [dict get $base cells]
set revision_cells [dict get $revision cells]
set groups {logic fill decap tap}
set changes {added removed resized moved}
foreach group $groups {
    foreach change $changes {
        dict set count "$group $change" 0
    }
}
set changed_logic {}
proc group_of {kind} {
    expr {$kind in {fill decap tap} ? $kind : "logic"}
}
dict for {name value} $base_cells {
    lassign $value kind master location orient
    if {![dict exists $revision_cells $name]} {
        if {$kind eq "macro"} {
            differ "macro $name is removed"
            continue
        }
        dict incr count "[group_of $kind] removed"
        if {[group_of $kind] eq "logic"} { lappend changed_logic "removed $name $master" }
        continue
    }
    lassign [dict get $revision_cells $name] new_kind new_master new_location new_orient
    if {$kind eq "macro"} {
        if {$master ne $new_master || $location ne $new_location || $orient ne $new_orient} {
            differ "macro $name is $new_master at $new_location $new_orient, not $master at $location $orient"
        }
        continue
    }
    if {$master ne $new_master} {
        dict incr count "[group_of $kind] resized"
        if {[group_of $kind] eq "logic"} { lappend changed_logic "resized $name $master $new_master" }
    }
    if {$location ne $new_location || $orient ne $new_orient} {
        dict incr count "[group_of $kind] moved"
        if {[group_of $kind] eq "logic"} { lappend changed_logic "moved $name $location $new_location" }
    }
}
dict for {name value} $revision_cells {
    if {[dict exists $base_cells $name]} continue
    lassign $value kind master
    if {$kind eq "macro"} {
        differ "macro $name is new"
        continue
    }
    dict incr count "[group_of $kind] added"
    if {[group_of $kind] eq "logic"} { lappend changed_logic "added $name $master" }
}
set logic_total [tcl::mathop::+ {*}[lmap change $changes { dict get $count "logic $change" }]]
if {$logic_total > $::env(CELL_CAP)} {
    differ "$logic_total logic cells added, removed, resized or moved, over the cap of $::env(CELL_CAP)"
}

# report
set report [open $::env(REPORT) w]
puts $report "base $::env(BASE_DEF)"
puts $report "revision $::env(REVISION_DEF)"
puts $report "clock cells: [dict size $base_clock] in the base, [dict size $revision_clock] in the revision"
puts $report "clock sinks: [dict size $base_sinks] in the base ($sram_sinks SRAM clock pins), [dict size $revision_sinks] in the revision"
puts $report "pins: [dict size $base_pins], of which [llength $moved] may move"
puts $report "group\tadded\tremoved\tresized\tmoved"
foreach group $groups {
    puts $report "$group\t[join [lmap change $changes { dict get $count "$group $change" }] \t]"
}
puts $report "logic cells changed: $logic_total of at most $::env(CELL_CAP)"
foreach line $lines {
    puts $report $line
}
foreach name $moved {
    puts $report "moved pin $name: [dict get $base_pins $name] -> [dict get $revision_pins $name]"
}
foreach line [lsort -dictionary $changed_logic] {
    puts $report "cell $line"
}
close $report

puts "compare: [dict size $base_clock] clock cells, [dict size $base_sinks] clock sinks, $logic_total logic cells changed\
 ([join [lmap change $changes { format "%d %s" [dict get $count "logic $change"] $change }] {, }]),\
 fill [dict get $count "fill added"] added and [dict get $count "fill removed"] removed"
if {$differences} {
    foreach line [lrange $lines 0 9] {
        puts $line
    }
    puts "compare: FAIL ($differences differences, see $::env(REPORT))"
    exit 1
}
puts "compare: PASS"
