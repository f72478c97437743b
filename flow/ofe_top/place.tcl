# ofe_top placement

set design_input $::env(OUT_DIR)/pdn.odb
source flow/setup.tcl
source flow/ofe_top/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally, driven by timing
# The buffers that timing-driven placement tries are dropped, since it places
# them without regard to the fences, and one vector bit ran through the west
# fence on its way east. repair_design buffers the placed netlist instead.
# The core reset net is held out of the placer's trial buffering, which
# stopped on it with RSZ-2008 (no wire step options) once the bus handshake
# registers stood in the bus stages' fences (r12); repair_design buffers it
# after placement.
set density 0.60
set reset_net [get_nets -of_objects [get_pins u_core_reset.u_bypass/X]]
set_dont_touch $reset_net
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
unset_dont_touch $reset_net
save_stage global_place

# Put a tie cell beside each tied input
# The placer spreads the tie cells of a fence along its length, up to 2.7 mm
# from the pins that they hold.
repair_ties

# Stitch the top's four chains by location
set scan_chains 4
set scan_skip {}
source flow/scan_stitch.tcl

# Stop on unconstrained endpoints and other gaps in the constraints
require_clean_setup

# Repair slew, capacitance and fanout
# Case analysis holds test_mode at 0 in this mode, so buffer_ports and
# repair_design would pass over its net, which runs to every partition and to
# both reset bypasses. The case is lifted for them and set again after.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
}

# Buffer the ports and repair
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
repair_electrical

# Repair setup before the clock tree
repair_timing -setup -max_passes 10 -repair_tns 100

# Legalize
adopt_into_fences $block
detailed_placement
optimize_mirroring

# Guard the partitions' pins against antenna charge
# The partition abstract has no antenna figures, so the router sees neither the
# gates behind a partition input nor the driver behind a partition output. A
# diode is placed outside the halo beside each input pin and beside each gate
# that a partition output drives. The clock pin is left to the clock tree stage.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo_gap [expr {round(6.0 * $dbu)}]
set diodes 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "ofe_part"} {
    continue
  }
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set spots {}
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo_gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo_gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo_gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo_gap}]]]
      lappend spots [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]} {
          lappend spots [$gate getLocation]
        }
      }
    }
    foreach spot $spots {
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$spot
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "place: $diodes diodes at the partitions' pins"
global_connect

# Repair again on the legal placement
# Legalizing moves the buffers that repair put over a partition by up to
# 0.6 mm, and the diodes add load.
repair_electrical
adopt_into_fences $block
detailed_placement
check_placement -verbose

# Report timing at the slow corner and save
save_placement
write_def [file join $out_dir place.def]
report_stage place
