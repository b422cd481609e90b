# every flop becomes the scan flop of the same drive, with its enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm scan_en] getNet]

# the scan twin has two pins more, so each flop is made anew under its own name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[string match sg13g2_df* $master_name]} {
            utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 922 "$swapped flops swapped to scan flops"
