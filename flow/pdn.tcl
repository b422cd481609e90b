# supply nets, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, east-west straps, north-south stripes that are the block's supply pins
# Metal1 and Metal5 run the same way, so the rails join the straps through Metal4 straps laid under the TopMetal1 stripes.
# Each Metal5 strap is centred on a rail of its own net, because one beside a rail of the other net blocks every via to that rail.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -pitch 30.24 -spacing 9.14 -offset 6.46
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# srams: the same straps cross their upright Metal4 supply pins
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells {RM_IHPSG13_.*} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 30.24 -spacing 9.14 -offset 6.46
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
