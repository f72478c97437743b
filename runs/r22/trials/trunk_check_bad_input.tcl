# r22: the trunk check on a bad input. Run from a checkout whose build folder
# holds a trunk stage's database and record, with the flow's environment
# (LEVEL, OUT_DIR, QUAL_SETUP, THREADS). One trunk's wiring is written back
# as ROUTED, a second loses its wiring, and the check must stop.
set ::env(CORNERS) slow_1p08V_125C
set ::clock_tree_built 1
set design_input [file join $::env(OUT_DIR) trunks.odb]
source flow/setup.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set record [file join $out_dir trunks.txt]

check_trunks $block $record good
set trunks [trunk_nets $block]
set_wire_type [lindex $trunks 5] ROUTED
odb::dbWire_destroy [[lindex $trunks 6] getWire]
if {![catch {check_trunks $block $record bad} message]} {
  error "check: the trunk check passed a bad input"
}
puts "check: the trunk check stopped as it must: $message"
