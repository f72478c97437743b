# ofe_top placement

set design_input $::env(OUT_DIR)/pdn.odb
source flow/setup.tcl
source flow/ofe_top/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally, driven by timing
# The buffers that timing-driven placement tries are dropped, since it places
# them without regard to the fences, and one vector bit ran through the west
# fence on its way east. repair_design buffers the placed netlist instead.
# The core reset net is held out of the placer's trial buffering, which
# stopped on it with RSZ-2008 (no wire step options) once the bus handshake
# registers stood in the bus stages' fences (r12); repair_design buffers it
# after placement.
set density 0.60
# The diodes beside the partitions' inputs take their sites first (see the
# guard after legalization below)
source flow/diodes.tcl
reserve_diodes $block ofe_top
set reset_net [get_nets -of_objects [get_pins u_core_reset.u_bypass/X]]
set_dont_touch $reset_net
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
unset_dont_touch $reset_net
save_stage global_place

# Put a tie cell beside each tied input
# The placer spreads the tie cells of a fence along its length, up to 2.7 mm
# from the pins that they hold.
repair_ties

# Stitch the top's four chains by location
set scan_chains 4
set scan_skip {}
source flow/scan_stitch.tcl

# Stop on unconstrained endpoints and other gaps in the constraints
require_clean_setup

# Repair slew, capacitance and fanout
# Case analysis holds test_mode at 0 in this mode, so buffer_ports and
# repair_design would pass over its net, which runs to every partition and to
# both reset bypasses. The case is lifted for them and set again after.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
}

# Buffer the ports and repair
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
repair_electrical

# Repair setup before the clock tree
repair_timing -setup -max_passes 10 -repair_tns 100

# Legalize
adopt_into_fences $block
detailed_placement
optimize_mirroring

# Guard the partitions' and SRAMs' pins against antenna charge
# The partition abstract has no antenna figures, so the router sees neither the
# gates behind a partition input nor the driver behind a partition output, and
# an SRAM's view gives only part of its own input wire. A diode is placed
# outside the halo beside each partition and SRAM input pin and beside each
# gate that a partition output drives (see the diode guard). The clock pins are
# left to the clock tree stage. The partition inputs' diodes were laid before
# global placement, and buffer_ports and the repairs may have moved them
# behind a new buffer; the SRAM inputs and the gates that the partitions drive
# get theirs here.
guard_diodes $block ofe_top

# Repair again on the legal placement
# Legalizing moves the buffers that repair put over a partition by up to
# 0.6 mm, and the diodes add load.
repair_electrical
adopt_into_fences $block
detailed_placement
check_placement -verbose

# Report timing at the slow corner and save
save_placement
write_def [file join $out_dir place.def]
report_stage place
