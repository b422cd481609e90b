read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "views FAIL $::env(BLOCK_LEF) has no macro $::env(DESIGN)"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# signal pins as the table gives them
set table [open $::env(PIN_TABLE)]
gets $table
set expected {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name edge order x y layer
  dict set expected $name [list $x $y $layer]
}
close $table

set failures 0
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  incr signals
  if {![dict exists $expected $name]} {
    puts "views FAIL pin $name of the abstract is not in the pin table"
    incr failures
    continue
  }
  lassign [dict get $expected $name] x y layer
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set lef_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set lef_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set lef_layer [[$box getTechLayer] getName]
  if {abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001 || $lef_layer ne $layer} {
    puts [format "views FAIL pin %s is at (%.3f, %.3f) on %s in the abstract and at (%.3f, %.3f) on %s in the table" \
      $name $lef_x $lef_y $lef_layer $x $y $layer]
    incr failures
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  puts "views FAIL pin $name of the table is not in the abstract"
  incr failures
}

# antenna figures as OpenROAD holds them, written back from its own database
# An input needs its gate area and its diode's diffusion area, an output its driver's diffusion area.
file delete $::env(READBACK_LEF)
odb::write_macro_lef [$master getLib] $::env(READBACK_LEF)
if {![file exists $::env(READBACK_LEF)]} {
  puts "views FAIL the abstract could not be written back to $::env(READBACK_LEF)"
  exit 1
}
set readback [open $::env(READBACK_LEF)]
set statements {}
set pin ""
while {[gets $readback line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set statements $pin {}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*(ANTENNA[A-Z]+)\s+([0-9.eE+-]+)} $line -> keyword value]} {
    dict lappend statements $pin $keyword $value
  }
}
close $readback
set antenna_faults 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $statements $name]} {
    puts "views FAIL pin $name is missing from the written-back abstract"
    incr antenna_faults
    continue
  }
  set keywords [dict keys [dict get $statements $name]]
  set needed {ANTENNAPARTIALMETALAREA {metal area} ANTENNADIFFAREA {diffusion area}}
  if {$direction eq "input"} {
    lappend needed ANTENNAGATEAREA {gate area}
  }
  foreach {keyword figure} $needed {
    if {$keyword ni $keywords} {
      puts "views FAIL $direction pin $name has no antenna $figure"
      incr antenna_faults
    }
  }
}
puts [format "views LEF antenna figures: %d signal pins, %d figures missing" $signals $antenna_faults]

set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
puts [format "views LEF %s: class %s, %.2f by %.2f um, %d signal and %d supply pins, %d differing from the pin table" \
  [$master getName] [$master getType] $width $height $signals $supplies $failures]
if {[$master getType] ne "BLOCK" || $failures || $antenna_faults || !$signals || !$supplies} {
  puts "views FAIL abstract"
  exit 1
}
