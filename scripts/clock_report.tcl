# every line names the stage and the files it was read on
if {[string match *.spef $::env(PARASITICS)]} {
  set parasitics [file tail $::env(PARASITICS)]
} else {
  set parasitics "$::env(PARASITICS) estimates"
}
set stage "$::env(STAGE) ([file tail $::env(DESIGN)], $parasitics)"
foreach file [list $::env(DESIGN) $::env(PARASITICS)] {
  if {[regexp {\.(def|odb|spef)$} $file] && ![file exists $file]} {
    puts "CLOCK FAIL on $stage: $file is missing"
    exit 1
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  read_def $::env(DESIGN)
}

# parasitics: a SPEF file, or estimates from the placement or the global routes
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(PARASITICS)
}
set_propagated_clock [all_clocks]

set clock_name $::env(CLOCK)
set latency_limit $::env(LATENCY_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# sinks: register clock pins and the SRAM clock pins
set sinks {}
set candidates [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]]
foreach pin $candidates {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [lsearch -exact [get_property $clocks full_name] $clock_name] < 0} {
    continue
  }
  set name [get_full_name $pin]
  if {![info exists seen($name)]} {
    set seen($name) 1
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "CLOCK FAIL on $stage: no sinks found for $clock_name"
  exit 1
}

# skew is the spread of the late arrivals, each sink under the same derate; the early arrivals are listed beside them
set latest 0.0
set earliest 1e9
set latest_pin ""
set earliest_pin ""
set earliest_early 1e9
set table [open $::env(REPORT) w]
puts $table "pin\tcell\tlatest_ns\tearliest_ns"
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    puts "CLOCK FAIL on $stage: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "[get_full_name $pin]\t$cell\t[format %.4f $late]\t[format %.4f $early]"
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$late < $earliest} {
    set earliest $late
    set earliest_pin [get_full_name $pin]
  }
  set earliest_early [expr {min($earliest_early, $early)}]
}
close $table

set skew [expr {$latest - $earliest}]
puts [format "clock %s on %s: sinks %d insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns (%.3f ns from early to late)" \
  $clock_name $stage [llength $sinks] $latest $latest_pin $earliest $earliest_pin $skew [expr {$latest - $earliest_early}]]
if {[info exists ::env(SUMMARY)]} {
  set summary [open $::env(SUMMARY) a]
  puts $summary [join [list $clock_name [llength $sinks] [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] \
    $earliest_pin $latest_pin $stage] "\t"]
  close $summary
}
set verdict PASS
if {$latest > $latency_limit} {
  puts [format "CLOCK FAIL on %s: insertion %.3f ns over %.3f ns" $stage $latest $latency_limit]
  set verdict FAIL
}
if {$skew > $skew_limit} {
  puts [format "CLOCK FAIL on %s: skew %.3f ns over %.3f ns" $stage $skew $skew_limit]
  set verdict FAIL
}
puts "CLOCK $verdict on $stage"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
