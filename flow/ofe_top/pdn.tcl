# ofe_top power grid

set design_input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Metal1 rails reach upright TopMetal1 straps, which horizontal TopMetal2
# straps cross. The TopMetal2 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the strips' supply pins with Metal5
# Each strip has its Metal4 supply pins upright in its periphery, VDD! and
# VDDARRAY! apart, so straps every 16 um reach both.
define_pdn_grid -name strips -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid strips -layer Metal5 -width 2.0 -pitch 16.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells ofe_part
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

write_db [file join $out_dir pdn.odb]
report_stage pdn
