# ofe_part placement

set design_input $::env(OUT_DIR)/pdn.odb
source flow/setup.tcl

# Lay a fixed diode beside each input port
# The rows by the north ports are full after placement (87% within 20 um of
# the edge at the clock tree stage in a trial without them), so the diodes
# take their sites first (see the diode guard). The SRAM inputs get theirs
# after global placement, below.
source flow/diodes.tcl
reserve_diodes [ord::get_db_block] ofe_part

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
# buffer_ports moves each port's diode behind the port's new buffer: join the
# diodes to the ports' nets again, and put a diode beside each SRAM input
guard_diodes [ord::get_db_block] ofe_part
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup before the clock tree
repair_timing -setup -max_passes 10 -repair_tns 100

# Legalize
legalize_placement

# Report timing at the slow corner and save
save_placement
report_stage place
