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

# each buffer of the tree against its cell's capacitance limit, less the margin that repair keeps
set limits [dict create]
foreach lib $::env(CORNER_LIBS) {
  set file [open $lib]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $limits $cell] && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      dict set limits $cell $value
    }
  }
  close $file
}
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne "" ? $::env(CAP_MARGIN) : 0}]
set worst_ratio 0.0
foreach name $buffers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set load [expr {[[get_nets [[$output getNet] getName]] capacitance [sta::cmd_scene] max] * 1e12}]
    if {![dict exists $limits $master]} {
      puts "SCAN_EN FAIL $name ($master) has no capacitance limit in the libraries"
      set status 1
      continue
    }
    set limit [dict get $limits $master]
    if {$load / $limit > $worst_ratio} {
      set worst_ratio [expr {$load / $limit}]
      set worst [format "%s (%s) drives %.1f fF of its %.0f fF" $name $master [expr {$load * 1000}] [expr {$limit * 1000}]]
    }
    if {$load > $limit * (1 - $cap_margin / 100.0)} {
      puts [format "SCAN_EN FAIL %s (%s) drives %.1f fF, over %.0f fF less the %s%% margin" $name $master [expr {$load * 1000}] [expr {$limit * 1000}] $cap_margin]
      set status 1
    }
  }
}
if {[info exists worst]} {
  puts [format "scan_en buffers: worst load %s, %.0f%% of it" $worst [expr {100 * $worst_ratio}]]
}
close $report
if {[llength $sinks] == 0} {
  puts "SCAN_EN FAIL no sink found"
  set status 1
}
exit $status
