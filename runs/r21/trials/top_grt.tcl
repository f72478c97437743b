# r21 probe, top (from r20's clock-tree database)
# Probe: guides of the top's long trunk nets after the routing stage's first
# global route
set ::env(CORNERS) "slow_1p08V_125C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/cts.odb
source flow/setup.tcl
source flow/ofe_top/fences.tcl
source flow/ofe_top/strips.tcl
set block [ord::get_db_block]
source $qual(ndr)
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}
puts "probe: [assign_trunk_rule $sinks] trunks, clock layers [$block getMinLayerForClock]-[$block getMaxLayerForClock]"
source flow/ofe_top/derates.tcl
puts "probe: [block_strips $block] strip obstructions"
pin_access
global_route -congestion_iterations 50 -verbose
foreach name {clock_input33136 partition_clock_head_net} {
  set net [$block findNet $name]
  foreach g [$net getGuides] {
    set b [$g getBox]
    puts [format "probe: %s %s %.1f %.1f %.1f %.1f" $name [[$g getLayer] getName] [expr [$b xMin]/1000.0] [expr [$b yMin]/1000.0] [expr [$b xMax]/1000.0] [expr [$b yMax]/1000.0]]
  }
}
write_db $::env(OUT_DIR)/grt_probe.odb
