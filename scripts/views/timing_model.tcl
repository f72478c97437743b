# Timing view of a level at one corner

# Load the level at its one corner
set ::clock_tree_built 1
set ::ofe_view 1
set design_input $::env(OUT_DIR)/finish.odb
source flow/setup.tcl
set corner [lindex $corners 0]

# Read this corner's parasitics
read_spef [file join $out_dir ${level}_$corner.spef]

# Write the timing view
# The run loads this corner alone, since with several corners loaded every
# view gets the slow delays. write_timing_model leaves out the derates, port
# delays and loads of the constraints, so the view is nominal for the corner.
write_timing_model -library_name ${level}_$corner -cell_name $level \
  [file join $::env(VIEWS_DIR) ${level}_$corner.lib]
puts "views: $level timing view written for $corner"
