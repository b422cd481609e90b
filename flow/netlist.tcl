# the netlist of a saved stage without its scan outputs, which the RTL ties low
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
