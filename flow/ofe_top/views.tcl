# Qualified setup with the partition abstract

source $::env(KIT_SETUP)

# Add the partition's layout view and its timing view at each corner
# The top reads the partition's abstract as it is written. Its TopMetal1
# obstruction leaves the supply pins open (see the partition's abstract
# stage), so the grid's vias reach them from TopMetal2.
set part_dir $::env(PART_DIR)
lappend qual(macro_lef) [file join $part_dir ofe_part.lef]
foreach corner $qual(corners) {
  lappend qual(liberty,$corner) [file join $part_dir ofe_part_$corner.lib]
}
