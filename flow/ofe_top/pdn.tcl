# ofe_top power grid

set design_input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Connect supply pins
connect_supplies

# Build the cell grid
# Metal1 rails reach upright TopMetal1 straps, which horizontal TopMetal2
# straps cross. The TopMetal2 straps are the top's supply pins.
define_core_grid TopMetal2
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the strips' supply pins with Metal5
# Each strip has its Metal4 supply pins upright in its periphery, VDD! and
# VDDARRAY! apart, so straps every 16 um reach both.
define_sram_straps strips RM_IHPSG13_1P_512x64_c2_bm_bist

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells ofe_part
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

save_stage pdn
