# Netlists and abstract of a level

# Read the final database
set level $::env(LEVEL)
read_db [file join $::env(OUT_DIR) finish.odb]
set block [ord::get_db_block]

# Find the physical cells by their LEF class
# Fill, decap, antenna diode, tap and end cells carry no logic.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "views: $level has $count physical cells $name"
}

# Write the netlist without physical cells, and the one with every cell and its supplies
set views_dir $::env(VIEWS_DIR)
write_verilog -remove_cells [dict keys $physical] [file join $views_dir $level.v]
write_verilog -include_pwr_gnd [file join $views_dir ${level}_physical.v]

# Write the abstract, with every used layer closed but for the pins
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
}
puts "views: $level netlists written"
