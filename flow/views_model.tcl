foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

# the layout must be the block named in the design file, and each of its macros needs a timing view
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN)} {
  puts "views FAIL the layout is [$block getName], not $::env(DESIGN)"
  exit 1
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      puts "views FAIL macro [$master getName] has no cell in the corner's libraries"
      exit 1
    }
  }
}

# the tree is built, so the port budgets take their reference pins from it
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(LIBERTY_OUT)
