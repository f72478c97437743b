# Parasitics estimated from placement

source $::env(QUAL_SETUP)
source flow/common.tcl

# Read one corner's views and the level's database
define_corners slow_1p08V_125C
foreach lib $qual(liberty,slow_1p08V_125C) {
  read_liberty $lib
}
read_db $::env(ODB)

# Set the flow's wire parasitics
set_wire_parasitics

# Write the estimate
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate_spef: $::env(SPEF) from $::env(ODB)"
