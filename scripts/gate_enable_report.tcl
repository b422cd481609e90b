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

# a unit gate clocks a tree or another gate, a bank gate a leaf of flops alone
proc bank_gate {gate} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
  if {[llength $loads] == 0 || [llength $loads] > 8} {
    return 0
  }
  foreach pin $loads {
    if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} {
      return 0
    }
  }
  return 1
}

# setup and hold of every gate's enable
set status 0
set report [open $::env(REPORT) w]
puts $report "gate\tkind\tsetup_ns\thold_ns"
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
  puts "GATE_ENABLE FAIL no clock gate found"
  exit 1
}
set counts [dict create unit 0 bank 0]
set worst [dict create]
foreach gate $gates {
  set name [get_full_name $gate]
  set kind [expr {[bank_gate $name] ? "bank" : "unit"}]
  dict incr counts $kind
  set pin [get_pins $name/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || abs($setup) > 1e20 || ![string is double -strict $hold] || abs($hold) > 1e20} {
    puts "GATE_ENABLE FAIL $name/GATE is not timed"
    set status 1
    continue
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f" $name $kind $setup $hold]
  if {$kind eq "unit"} {
    puts [format "gate enable: unit gate %s setup %.3f ns, hold %.3f ns" $name $setup $hold]
  }
  foreach {check value} [list setup $setup hold $hold] {
    if {![dict exists $worst $kind,$check] || $value < [lindex [dict get $worst $kind,$check] 0]} {
      dict set worst $kind,$check [list $value $name]
    }
    if {$value < 0} {
      puts [format "GATE_ENABLE FAIL %s/GATE %s slack %.3f ns" $name $check $value]
      set status 1
    }
  }
}
close $report
foreach kind {unit bank} {
  foreach check {setup hold} {
    if {[dict exists $worst $kind,$check]} {
      puts [format "gate enable: %d %s gates, worst %s %.3f ns at %s" [dict get $counts $kind] $kind $check {*}[dict get $worst $kind,$check]]
    }
  }
}
exit $status
