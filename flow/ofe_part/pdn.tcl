# ofe_part power grid

set design_input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Connect supply pins
connect_supplies

# Build the cell grid
# Metal1 rails reach TopMetal1 straps, which are the partition's supply pins.
define_core_grid TopMetal1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' supply pins with Metal5
# Each bank has its Metal4 supply pins upright across its whole height, VDD!
# in one part and VDDARRAY! in the other, so straps every 16 um reach both.
define_sram_straps banks RM_IHPSG13_1P_64x64_c2_bm_bist

pdngen

save_stage pdn
