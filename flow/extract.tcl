# Extraction of a saved routed stage

set ::clock_tree_built 1
set design_input $::env(EXTRACT_ODB)
source flow/setup.tcl
source flow/ofe_part/timing.tcl

extract_corners $::env(EXTRACT_NAME)
