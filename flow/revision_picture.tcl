set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_IN)

# south-east corner with the new pins and buffer chains, fill left out
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ux [expr {double([$die xMax]) / $dbu}]
set ly [expr {double([$die yMin]) / $dbu}]
set span 560
if {[info exists ::env(PICTURE_SPAN)]} {
    set span $::env(PICTURE_SPAN)
}
save_image -width 900 -area [list [expr {$ux - $span}] $ly $ux [expr {$ly + 780}]] \
    -display_option {Layers/* true} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    [file normalize $::env(PICTURE_OUT)]
