# Qualified setup with the partition abstract

source $::env(KIT_SETUP)

# Add the partition's layout view and its timing view at each corner
# The global router blocks the top layer over a macro wherever the macro
# obstructs the layer below it, so the partition's TopMetal1 obstruction would
# close TopMetal2 over the partitions as well. The top reads a copy of the
# abstract without that obstruction, written here into the stage's folder;
# the power grid stage blocks TopMetal1 over each partition at the top level
# instead, which the global router applies to that layer alone.
set part_dir $::env(PART_DIR)
set channel [open [file join $part_dir ofe_part.lef]]
set part_lef [read $channel]
close $channel
set obstruction_pattern {(\n  OBS\n(?:    LAYER (?!TopMetal1 )[^\n]*\n(?:     RECT [^\n]*\n)+)*)    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+}
if {[regsub $obstruction_pattern $part_lef {\1} route_lef] != 1} {
  error "views: the partition abstract has no TopMetal1 obstruction to move"
}
file mkdir $::env(OUT_DIR)
set route_lef_file [file join $::env(OUT_DIR) ofe_part_route.lef]
set channel [open $route_lef_file w]
puts -nonewline $channel $route_lef
close $channel
lappend qual(macro_lef) $route_lef_file
foreach corner $qual(corners) {
  lappend qual(liberty,$corner) [file join $part_dir ofe_part_$corner.lib]
}
