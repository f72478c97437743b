# Common setup of the physical stages

source $::env(QUAL_SETUP)
source flow/common.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
set_thread_count $threads

# Read the kit
read_lef $qual(tech_lef)
read_lef $qual(cell_lef)
foreach lef $qual(macro_lef) {
  read_lef $lef
}

# Read the timing views of the chosen corners
set corners slow_1p08V_125C
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $qual(liberty,$corner) {
    read_liberty -corner $corner $lib
  }
}

# Load the design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $level
}

# Read the constraints, stopping on a name that matches nothing
# The flow times the functional mode with scan enable free, at the role of the
# first corner loaded.
set ::ofe_corner_role $qual(role,[lindex $corners 0])
set ::ofe_mode func
set ::ofe_scan_free 1
utl::teeStringBegin
read_sdc constraints/$level.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "setup: constraints/$level.sdc names an object that does not exist"
}

# Set wire parasitics for estimates
set_wire_parasitics

# Route signals up to the level's top layer, once tracks exist
# The partition stops at TopMetal1, so that the top can cross it on TopMetal2.
set top_layer [expr {$level eq "ofe_part" ? "TopMetal1" : "TopMetal2"}]
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal Metal2-$top_layer
}

# Keep repair off the clock gates, the bus holder and the flop that the kit's
# reference flow bars
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Stage report: slack, cells, area and utilization
proc report_stage {stage} {
  global out_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "worst_slack_ns %.3f" [worst_slack -max]]
  lappend lines [format "tns_ns %.3f" [total_negative_slack -max]]
  lappend lines "cells $cells"
  lappend lines [format "cell_area_um2 %.0f" $cell_area]
  lappend lines [format "macro_area_um2 %.0f" $macro_area]
  if {$core_area > 0} {
    lappend lines [format "die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    lappend lines [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
  set channel [open [file join $out_dir $stage.rpt] w]
  puts $channel [join $lines \n]
  close $channel
  puts "$stage: [join $lines {, }]"
}
