set views $::env(VIEWS)
set mode $::env(MODE)
set design $::env(DESIGN)
set corners $::env(CORNERS)
lassign $::env(ARC) arc_from arc_to

# each corner's own cell, found by the library name in its file
define_corners {*}$corners
foreach corner $corners {
  set file $views/${design}_${mode}_$corner.lib
  read_liberty -corner $corner $file
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^library\s*\(\s*([^)\s]+)\s*\)} $head -> library]} {
    puts "views FAIL $file has no library statement"
    exit 1
  }
  set cell($corner) [get_lib_cells -quiet $library/$design]
  if {$cell($corner) eq ""} {
    puts "views FAIL $file has no cell $design"
    exit 1
  }
}

# ports of the netlist, from its module header
set netlist [open $views/$design.v]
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
puts $out "  $design u_block ([join [lmap {direction range name} $ports { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_top

set failures 0
set view_bits [llength [get_pins u_block/*]]
set table [open $views/${design}_pins.tsv]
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

# The netlist links to the first corner's cell alone, so every corner's arcs are looked up in its own cell.
proc roles {cell from to} {
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs from] ne "NULL" && [[$arcs from] name] eq $from && [[$arcs to] name] eq $to} {
      lappend roles [$arcs role]
    }
  }
  return $roles
}

foreach corner $corners {
  if {![llength [roles $cell($corner) $arc_from $arc_to]]} {
    puts "views FAIL $mode $corner has no arc from $arc_from to $arc_to"
    exit 1
  }
}
set edges [get_timing_edges -from [get_pins u_block/$arc_from] -to [get_pins u_block/$arc_to]]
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
  foreach corner $corners {
    set roles [roles $cell($corner) $clock $port]
    foreach role {setup hold} {
      if {$role ni $roles} {
        puts "views FAIL $mode $corner has no $role check of $port against $clock"
        incr missing
      }
    }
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
