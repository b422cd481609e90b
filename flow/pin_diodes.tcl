# a diode beside every input pin
# The top level's wire on a port net reaches the small input gates inside, and the diode keeps that net within the
# kit's antenna ratio whatever the top routes to the pin (doc/integration.rst, Antennas at the block's edge).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diodes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $diode_width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $diode_height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $diode_height)}]
    set diode_name "pin_diode_[string map {[ _ ] {}} $name]"
    set diode [odb::dbInst_create $block $diode_master $diode_name]
    if {$diode eq "NULL"} {
        utl::error FLW 955 "no diode for $name, since $diode_name is taken"
    }
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set diodes $diode_name $name
}
set_dont_touch [get_cells [dict keys $diodes]]
global_connect
detailed_placement

# distance of each diode from its pin after legalisation
set farthest 0
dict for {diode_name name} $diodes {
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set cell [[$block findInst $diode_name] getBBox]
    set distance [expr {(abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0) + \
        abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin $name
    }
}
utl::info FLW 954 [format "%d input pins have a diode, the farthest %.1f um from its pin (%s)" \
    [dict size $diodes] $farthest $farthest_pin]
