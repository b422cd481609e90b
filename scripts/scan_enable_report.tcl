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

# the tree: every buffer and inverter reached from the port, and the pins it ends on
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffers {}
set delay_cells {}
set sinks {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|dlygate)} $master]} {
      lappend buffers [$inst getName]
      if {[string match *dlygate* $master]} {
        lappend delay_cells [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# sinks by kind, with their arrival and slew
array set kinds {}
foreach sink $sinks {
  set mterm [lindex [split $sink /] end]
  switch -glob -- $mterm {
    *MEN { set kind "SRAM MEN" }
    SCE {
      set cell [get_property [get_cells -of_objects [get_pins $sink]] ref_name]
      set kind [expr {[string match *gcp* $cell] ? "clock gate test enable" : "scan flop SE"}]
    }
    default { set kind "other ($mterm)" }
  }
  lappend kinds($kind) $sink
}
# delays count from the port's own arrival, which holds the input delay and the clock's mean arrival
set port_late [get_property [get_ports scan_en] arrival_max_rise]
set port_early [get_property [get_ports scan_en] arrival_min_rise]
set report [open $::env(REPORT) w]
puts $report "kind\tpins\tearliest_ns\tlatest_ns\tworst_slew_ns"
puts [format "scan_en tree: %d buffers and inverters, %d of them hold delay cells, %d sinks" [llength $buffers] [llength $delay_cells] [llength $sinks]]
set status 0
foreach kind [lsort [array names kinds]] {
  set earliest 1e9
  set latest -1e9
  set slew 0.0
  foreach sink $kinds($kind) {
    set pin [get_pins $sink]
    set late [expr {[get_property $pin arrival_max_rise] - $port_late}]
    set early [expr {[get_property $pin arrival_min_rise] - $port_early}]
    set pin_slew [get_property $pin slew_max_rise]
    if {$late eq "" || $early eq "" || $pin_slew eq ""} {
      puts "SCAN_EN FAIL $sink has no arrival or slew"
      set status 1
      continue
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set slew [expr {max($slew, $pin_slew)}]
  }
  puts $report [format "%s\t%d\t%.3f\t%.3f\t%.3f" $kind [llength $kinds($kind)] $earliest $latest $slew]
  puts [format "scan_en to %s: %d pins, delay from the port %.3f to %.3f ns, worst slew %.3f ns" $kind [llength $kinds($kind)] $earliest $latest $slew]
}

# memory enables lie behind the gates that hold them low while shifting
foreach pin [get_pins -hierarchical {*/A_MEN */B_MEN}] {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max] 0]
  if {$path eq ""} {
    puts "SCAN_EN FAIL no path from scan_en to [get_full_name $pin]"
    set status 1
    continue
  }
  set early_path [lindex [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min] 0]
  set late [expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
  set early [expr {[get_property $early_path arrival] - [get_property [lindex [get_property $early_path points] 0] arrival]}]
  puts $report [format "SRAM MEN %s\t1\t%.3f\t%.3f\t%.3f" [get_full_name $pin] $early $late [get_property $pin slew_max_rise]]
  puts [format "scan_en to %s: delay from the port %.3f to %.3f ns, hold slack %.3f ns" [get_full_name $pin] $early $late [get_property $early_path slack]]
}
close $report
if {[llength $sinks] == 0} {
  puts "SCAN_EN FAIL no sink found"
  set status 1
}
exit $status
