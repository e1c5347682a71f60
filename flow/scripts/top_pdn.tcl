# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the chip feeds topmetal2 straps across the die; topmetal1 straps reach the rows and the srams
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 91.2 -offset 11.4
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# srams, turned so that their metal4 supply pins run along x, crossed by topmetal1 straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 4.0 -pitch 27.36 -offset 1.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

# partitions, joined from the topmetal2 straps to their topmetal1 supply pins
define_pdn_grid -name partition_grid -macro -cells {search_partition} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
