# ofe_top repair on the extracted layout
# The partition's repair stage serves the top: it lifts the top's case
# analysis for repair_design and legalizes new cells into the fences.
# The top's routing derates replace the partition's before each global route.
source flow/ofe_top/derates.tcl
source flow/ofe_part/repair.tcl
