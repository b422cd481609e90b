set views $::env(VIEWS)
set mode $::env(MODE)
set corners $::env(CORNERS)
lassign $::env(ARC) arc_from arc_to

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/arnica_doa_${mode}_$corner.lib
}

# ports of the netlist, from its module header
set netlist [open $views/arnica_doa.v]
set header ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} break
  append header $line "\n"
}
close $netlist
set ports {}
set bits 0
foreach {- direction range name} [regexp -all -inline {(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $header] {
  lappend ports $direction $range $name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr bits [expr {abs($high - $low) + 1}]
  } else {
    incr bits
  }
}

# one instance of the view, with every port brought out
set wrapper $views/work/${mode}_wrapper.v
set out [open $wrapper w]
puts $out "module views_top ([join [lmap {direction range name} $ports { set name }] {, }]);"
foreach {direction range name} $ports {
  puts $out "  $direction $range $name;"
}
puts $out "  arnica_doa u_block ([join [lmap {direction range name} $ports { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_top

set failures 0
set view_bits [llength [get_pins u_block/*]]
set table [open $views/arnica_doa_pins.tsv]
set rows [expr {[llength [split [string trim [read $table]] "\n"]] - 1}]
close $table
puts "views $mode: $bits ports in the netlist, $view_bits in the view, $rows in the pin table"
if {$view_bits != $bits || $rows != $bits} {
  puts "views FAIL port counts differ"
  incr failures
}

# the arc's delay, latest of rise and fall, at each corner, with the load of the SDC
set_load 0.020 [all_outputs]
set_input_transition 0.1 [get_ports $arc_from]
sta::find_delays
set edges [get_timing_edges -from [get_pins u_block/$arc_from] -to [get_pins u_block/$arc_to]]
if {![llength $edges]} {
  puts "views FAIL $mode has no arc from $arc_from to $arc_to"
  exit 1
}
set delays {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set late 0.0
  foreach edge $edges {
    foreach arc [$edge timing_arcs] {
      set late [expr {max($late, [sta::time_sta_ui [$edge arc_delay $arc $scene max]])}]
    }
  }
  lappend delays $late
}
puts "views $mode: $arc_from to $arc_to [join [lmap corner $corners delay $delays { format "%s %.3f" $corner $delay }] {, }] ns"
foreach slower [lrange $delays 0 end-1] faster [lrange $delays 1 end] {
  if {$faster >= $slower} {
    puts "views FAIL $mode: the arc is not faster at each corner after the first"
    incr failures
  }
}

# checks that the top times in this mode
set missing 0
foreach {clock port} $::env(CHECKED_PORTS) {
  set roles {}
  foreach edge [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$port]] {
    lappend roles [$edge role]
  }
  if {"setup" ni $roles || "hold" ni $roles} {
    puts "views FAIL $mode has no setup and hold check of $port against $clock"
    incr missing
  }
}
if {!$missing} {
  puts "views $mode: setup and hold checks of [join [lmap {clock port} $::env(CHECKED_PORTS) { string cat $port { on } $clock }] {, }]"
}
incr failures $missing

if {$failures} {
  puts "views FAIL $mode Liberty"
  exit 1
}
