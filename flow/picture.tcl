set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_IN)

# macros, halos and pins, without wires or the grid
save_image -width 640 \
    -display_option {Layers/* true} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    [file normalize $::env(PICTURE_OUT)]
