# ofe_top finishing

set ::env(CORNERS) "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/eco.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl

# Rename clock-tree instances that share a name with a net
# Netlist readers such as Yosys and Verilator refuse such a netlist.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
  }
}

# Take the core grid's TopMetal1 straps off the partitions (see the grid trim
# setup)
source flow/ofe_top/grid_trim.tcl
trim_grid_over_partitions $block

# Fill the empty sites, without decap cells as in the partition
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the final database, the DEF and the netlist
write_db [file join $out_dir finish.odb]
write_def [file join $out_dir ofe_top.def]
write_verilog -remove_cells $fill_cells [file join $out_dir ofe_top.v]

# Stream the layout with the kit's layer map, the cells' and strips' GDS and
# the partition's GDS
set klayout_tech [file join $qual(kit) libs.tech klayout tech]
# KLayout reads a relative LEF path from the DEF's folder, and on a LEF that
# it cannot find it places the partition as a dummy macro of no size, whose
# flipped instances then land one partition height too low (r14's first
# stream). Every path is given whole, and a dummy macro stops the stage.
set part_gds [file join $::env(PART_DIR) ofe_part.gds]
set lefs {}
foreach lef [list $qual(tech_lef) $qual(cell_lef) {*}$qual(macro_lef)] {
  lappend lefs [file normalize $lef]
}
set stream_log [exec klayout -zz -r flow/stream.py \
  -rd def_file=[file join $out_dir ofe_top.def] \
  -rd gds_file=[file join $out_dir ofe_top.gds] \
  -rd top=ofe_top \
  -rd tech_file=[file join $klayout_tech sg13g2.lyt] \
  -rd map_file=[file join $klayout_tech sg13g2.map] \
  -rd lef_files=[join $lefs] \
  -rd gds_files=[join [list [file normalize $part_gds] $qual(cell_gds) {*}$qual(macro_gds)]] \
  -rd allow_empty=RM_IHPSG13_1P_BITKIT_.* 2>@1]
puts $stream_log
if {[regexp {Macro not found in LEF file: (\S+)} $stream_log -> macro]} {
  error "finish: the stream found no LEF for $macro"
}

# Draw a picture of the layout
exec klayout -zz -r flow/picture.py \
  -rd gds_file=[file join $out_dir ofe_top.gds] \
  -rd png_file=[file join $out_dir layout.png] \
  -rd layer_props=[file join $klayout_tech sg13g2.lyp] \
  -rd width=1000 >@ stdout 2>@ stderr

# Extract parasitics for each corner
extract_corners ofe_top

report_tns -digits 3
report_wns -digits 3
report_stage finish
report_stage_timing finish
