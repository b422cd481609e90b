set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_IN)

# macros, cells and pins, with the supply grid if asked, without signal wires
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
save_image -width 640 \
    -display_option {Layers/* true} \
    -display_option {Nets/* false} \
    -display_option [list Nets/Power $grid] \
    -display_option [list Nets/Ground $grid] \
    -display_option {Instances/* true} \
    [file normalize $::env(PICTURE_OUT)]
