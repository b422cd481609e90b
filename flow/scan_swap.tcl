# every flop becomes the scan flop of the same drive, with its enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm scan_en] getNet]

proc tied_low {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}

# the scan twin has two pins more, so each flop is made anew under its own name and nets
set swapped 0
set set_flops 0
set bank_gates 0
set tied_nets {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # a register that resets to 1 comes from synthesis as the scan flop with a set pin, with SCE held low
    if {$master_name eq "sg13g2_sdfbbp_1"} {
        set enable [$inst findITerm SCE]
        set tied [$enable getNet]
        $enable disconnect
        $enable connect $scan_enable
        if {$tied ne "NULL"} {
            lappend tied_nets $tied
        }
        incr set_flops
        incr swapped
        continue
    }

    # a gate that synthesis inferred on a register bank comes with SCE held low, and opens in shift like the unit gates
    if {$master_name eq "sg13g2_slgcp_1" && [tied_low [[$inst findITerm SCE] getNet]]} {
        set enable [$inst findITerm SCE]
        set tied [$enable getNet]
        $enable disconnect
        $enable connect $scan_enable
        if {$tied ne "NULL"} {
            lappend tied_nets $tied
        }
        incr bank_gates
        continue
    }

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

# the tie cells that held SCE low go once nothing else reads them, after the loop over the instances
foreach net $tied_nets {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 922 "$swapped flops on scan_en, $set_flops of them flops with a set pin from synthesis"
if {$bank_gates} {
    utl::info FLW 923 "$bank_gates register-bank clock gates on scan_en"
}
