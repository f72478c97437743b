# ofe_part global route

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/cts.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join each port's and SRAM input's diode to its pin's net again where the
# clock tree stage's repairs moved it behind a buffer
# An SRAM's view gives only part of its own input wire, and the partition's
# abstract carries no gate area, so the top's router cannot see the gates
# behind the ports (see the diode guard).
source flow/diodes.tcl
guard_diodes $block ofe_part
detailed_placement

# Put the clock trunks on Metal4 and Metal5 at double width
# The sinks are the register and bank clock pins.
source $qual(ndr)
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set trunks [assign_trunk_rule $sinks]
puts "route: $trunks clock trunk nets"

# Derate the routing layers
# Metal2 carries the cells' pin access, so it keeps the most spare tracks.
# Metal3 keeps fewer and the layers above none, because every wire of an
# outer bank passes the east mouth of its channel on Metal3 or Metal5, and
# the wires that cross a bank have only TopMetal1, two tracks to a tile.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $out_dir congestion.rpt] -verbose

# Repair slew and timing with the routed wires
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_setup_and_hold
# A hold buffer at a port or an SRAM pin takes the pin's diode behind it, so
# the pins get their diodes again before the legalization
global_route -start_incremental
guard_diodes $block ofe_part
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

save_global_route
