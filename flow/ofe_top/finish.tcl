# ofe_top finishing

set ::env(CORNERS) "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/reroute.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl

# Rename clock-tree instances that share a name with a net
rename_cells_like_nets

# Take the core grid's TopMetal1 straps off the partitions (see the grid trim
# setup)
source flow/ofe_top/grid_trim.tcl
set block [ord::get_db_block]
trim_grid_over_partitions $block

# Write the protected pins and their diodes (see the diode guard)
source flow/diodes.tcl
report_diodes $block $level [file join $out_dir diodes.rpt]

# Check the trunks, then fill the empty sites and write the final database,
# the DEF and the netlist
check_trunks $block [file join $out_dir eco_trunks.txt] finish
fill_and_write

# Stream the layout with the kit's layer map, the cells' and strips' GDS and
# the partition's GDS
# KLayout reads a relative LEF path from the DEF's folder, and on a LEF that
# it cannot find it places the partition as a dummy macro of no size, whose
# flipped instances then land one partition height too low (r14's first
# stream). Every path is given whole, and a dummy macro stops the stage.
set part_gds [file join $::env(PART_DIR) ofe_part.gds]
set lefs {}
foreach lef [list $qual(tech_lef) $qual(cell_lef) {*}$qual(macro_lef)] {
  lappend lefs [file normalize $lef]
}
set stream_log [stream_layout $lefs [list [file normalize $part_gds] $qual(cell_gds) {*}$qual(macro_gds)]]
puts $stream_log
if {[regexp {Macro not found in LEF file: (\S+)} $stream_log -> macro]} {
  error "finish: the stream found no LEF for $macro"
}

# Draw a picture, extract parasitics for each corner and report
draw_and_report
