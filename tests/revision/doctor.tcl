# Writes doctored copies of the revision's DEF into OUT_DIR, each with one fault that the comparison with the
# base must find: a clock buffer resized, one moved, a flop moved to another leaf, a buffer ahead of an SRAM
# clock pin removed with its load joined to its input net, and on the gated grade a copied bank gate moved.
#
# LEFS, DEF_IN, OUT_DIR

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc first_match {pattern master_pattern} {
    upvar 1 block block
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance $pattern of $master_pattern"
}

# resized
set buffer [first_match clkbuf_leaf_* sg13g2_buf_*]
set master [$buffer getMaster]
set other [$db findMaster [expr {[$master getName] eq "sg13g2_buf_8" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
$buffer swapMaster $other
write_def $::env(OUT_DIR)/resized.def
$buffer swapMaster $master
puts "resized: [$buffer getName] from [$master getName] to [$other getName]"

# moved, by two sites
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 960}] $y
write_def $::env(OUT_DIR)/moved.def
$buffer setLocation $x $y
puts "moved: [$buffer getName] by 0.96 um"

# a flop on another leaf
set flop [first_match * sg13g2_sdfrbp_*]
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [$net getName] ne [$leaf getName]} {
        set other_leaf $net
        break
    }
}
$clock_pin disconnect
$clock_pin connect $other_leaf
write_def $::env(OUT_DIR)/leaf.def
$clock_pin disconnect
$clock_pin connect $leaf
puts "leaf: [$flop getName] from [$leaf getName] to [$other_leaf getName]"

# a copy of a register-bank gate moved by two sites, where the layout has such copies
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *_leaf* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 960}] $y
        write_def $::env(OUT_DIR)/gate.def
        $inst setLocation $x $y
        puts "gate: [$inst getName] by 0.96 um"
        break
    }
}

# removed, ahead of an SRAM clock pin
set removed NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set net [[$inst findITerm A_CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            set removed [$iterm getInst]
        }
    }
    if {$removed ne "NULL"} break
}
set input_net [[$removed findITerm A] getNet]
set output_net [[$removed findITerm X] getNet]
set name [$removed getName]
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $removed} {
        $iterm disconnect
        $iterm connect $input_net
    }
}
odb::dbInst_destroy $removed
odb::dbNet_destroy $output_net
write_def $::env(OUT_DIR)/removed.def
puts "removed: $name, its load joined to [$input_net getName]"
