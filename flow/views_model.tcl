foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

# the tree is built, so the port budgets take their reference pins from it
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(LIBRARY) -cell_name arnica_doa $::env(LIBERTY_OUT)
