# ofe_part placement

set design_input $::env(OUT_DIR)/pdn.odb
source flow/setup.tcl

# Place globally, driven by timing
set density 0.60
global_placement -timing_driven -routability_driven -density $density
save_stage global_place

# Stitch the eight chains by location
set scan_chains 8
set scan_skip {}
source flow/scan_stitch.tcl

# Stop on unconstrained endpoints and other gaps in the constraints
require_clean_setup

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup before the clock tree
repair_timing -setup -max_passes 10 -repair_tns 100

# Legalize
legalize_placement

# Report timing at the slow corner and save
save_placement
report_stage place
