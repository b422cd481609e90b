#!/usr/bin/env tclsh
# usage: tclsh scripts/pin_table.tcl FINAL.def OUT.tsv|OUT.rst [TITLE]
# An .rst output is a document under TITLE, any other a tab-separated table.

if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh scripts/pin_table.tcl FINAL.def OUT \[TITLE\]"
  exit 2
}
lassign $argv def_path out_path title

# pins section
set def [open $def_path]
set units 0
set die {}
set section {}
set inside 0
while {[gets $def line] >= 0} {
  if {[regexp {^\s*END\s+PINS} $line]} break
  if {$inside} {
    append section $line "\n"
    continue
  }
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  }
  set inside [regexp {^\s*PINS\s+\d+} $line]
}
close $def
if {!$units || [llength $die] != 4 || $section eq ""} {
  puts stderr "pin_table: $def_path has no UNITS, rectangular DIEAREA or PINS section"
  exit 1
}
lassign $die die_xl die_yl die_xh die_yh

# one entry a pin: its first shape, turned by the orientation and moved to the placement
set rows {}
set supplies {}
foreach statement [split $section ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} continue
  set name [lindex $words 1]
  set use SIGNAL
  set layer ""
  set place {}
  for {set i 2} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      USE {
        set use [lindex $words [incr i]]
      }
      LAYER {
        if {$layer ne ""} continue
        set layer [lindex $words [incr i]]
        while {[lindex $words $i+1] ne "("} { incr i }
        set shape [list [lindex $words $i+2] [lindex $words $i+3] [lindex $words $i+6] [lindex $words $i+7]]
      }
      POLYGON {
        if {$layer eq ""} {
          puts stderr "pin_table: $name has a polygon shape, which this script does not read"
          exit 1
        }
      }
      PLACED - FIXED - COVER {
        if {[llength $place]} continue
        set place [list [lindex $words $i+2] [lindex $words $i+3] [lindex $words $i+5]]
      }
    }
  }
  if {$use in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  if {$layer eq "" || ![llength $place]} {
    puts stderr "pin_table: $name has no placed shape"
    exit 1
  }

  lassign $shape sx1 sy1 sx2 sy2
  lassign $place px py orient
  set corners {}
  foreach {x y} [list $sx1 $sy1 $sx2 $sy2] {
    switch -- $orient {
      N  { lappend corners $x $y }
      S  { lappend corners [expr {-$x}] [expr {-$y}] }
      W  { lappend corners [expr {-$y}] $x }
      E  { lappend corners $y [expr {-$x}] }
      FN { lappend corners [expr {-$x}] $y }
      FS { lappend corners $x [expr {-$y}] }
      FW { lappend corners $y $x }
      FE { lappend corners [expr {-$y}] [expr {-$x}] }
      default {
        puts stderr "pin_table: $name has an unknown orientation $orient"
        exit 1
      }
    }
  }
  lassign $corners ax ay bx by
  set xl [expr {min($ax, $bx) + $px}]
  set xh [expr {max($ax, $bx) + $px}]
  set yl [expr {min($ay, $by) + $py}]
  set yh [expr {max($ay, $by) + $py}]

  # the pin must touch the die's outline
  set edge ""
  set along 0
  if {$yh == $die_yh} {
    set edge north
    set along [expr {$xl + $xh}]
  } elseif {$xh == $die_xh} {
    set edge east
    set along [expr {$yl + $yh}]
  } elseif {$yl == $die_yl} {
    set edge south
    set along [expr {$xl + $xh}]
  } elseif {$xl == $die_xl} {
    set edge west
    set along [expr {$yl + $yh}]
  } else {
    puts stderr "pin_table: $name lies inside the die, on no edge"
    exit 1
  }
  lappend rows [list $name $edge $along [expr {($xl + $xh) / 2.0 / $units}] [expr {($yl + $yh) / 2.0 / $units}] $layer]
}
if {![llength $rows]} {
  puts stderr "pin_table: $def_path has no signal pins"
  exit 1
}

# order along each edge
set table {}
set counts {}
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]] {
    lassign $row name - - x y layer
    lappend table [list $name $edge [incr order] [format %.3f $x] [format %.3f $y] $layer]
  }
  dict set counts $edge $order
}

set out [open $out_path w]
if {[string match *.rst $out_path]} {
  set header {port edge order {x (um)} {y (um)} layer}
  set widths [lmap field $header { string length $field }]
  foreach row $table {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  if {$title eq ""} {
    set title "Arnica-DOA pin order"
  }
  set edges [lmap {edge count} $counts { if {!$count} continue; string cat $count " on the " $edge }]
  puts $out $title
  puts $out [string repeat = [string length $title]]
  puts $out ""
  puts $out "The block has [llength $table] signal pins, [join [lrange $edges 0 end-1] {, }] and [lindex $edges end] edge."
  puts $out "Each pin is numbered along its edge, from the west on the north and south"
  puts $out "edges and from the south on the east and west edges. The centre is that of"
  puts $out "the pin's shape in the block's own coordinates, as in its LEF abstract. The"
  puts $out "supply pins ([join $supplies {, }]) are the TopMetal1 stripes of the grid and are not listed."
  puts $out ""
  puts $out "The table was written by scripts/pin_table.tcl from $def_path."
  puts $out ""
  puts $out $rule
  puts $out [string trimright [join [lmap field $header width $widths { format %-*s $width $field }] " "]]
  puts $out $rule
  foreach row $table {
    puts $out [string trimright [join [lmap field $row width $widths { format %-*s $width $field }] " "]]
  }
  puts $out $rule
} else {
  puts $out [join {port edge order x_um y_um layer} "\t"]
  foreach row $table {
    puts $out [join $row "\t"]
  }
}
close $out
puts "pin_table: [llength $table] signal pins ([join [lmap {edge count} $counts { string cat $edge " " $count }] {, }]) from $def_path"
