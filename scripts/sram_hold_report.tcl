foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PARASITICS)
set_propagated_clock [all_clocks]

# inputs of each memory by kind, leaving out the tied test inputs and the unused port's tied pins
set margin $::env(SRAM_HOLD_MARGIN)
set status 0
set report [open $::env(REPORT) w]
puts $report "memory\tkind\tpins\tworst_hold_ns\tpin"
set memories [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $memories] == 0} {
  puts "SRAM_HOLD FAIL no memory found"
  exit 1
}
array set worst {}
foreach memory $memories {
  set timed 0
  foreach {kind pattern} {address *_ADDR* control *_?EN data *_DIN*} {
    set pins {}
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[string match $pattern $name] && ![string match *BIST* $name] && [get_property $pin slack_min] < 1e20} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} continue
    incr timed
    set path [lindex [find_timing_paths -path_delay min -to $pins] 0]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    puts $report [format "%s\t%s\t%d\t%.3f\t%s" [get_full_name $memory] $kind [llength $pins] $slack $pin]
    if {![info exists worst($kind)] || $slack < [lindex $worst($kind) 0]} {
      set worst($kind) [list $slack $pin]
    }
    if {$slack < $margin} {
      puts [format "SRAM_HOLD FAIL %s hold %.3f ns, under the margin of %s ns" $pin $slack $margin]
      set status 1
    }
  }
  if {$timed == 0} {
    puts "SRAM_HOLD FAIL [get_full_name $memory] has no timed input"
    set status 1
  }
}
close $report
foreach kind {address control data} {
  if {[info exists worst($kind)]} {
    puts [format "sram hold: %s worst %.3f ns at %s" $kind {*}$worst($kind)]
  }
}
exit $status
