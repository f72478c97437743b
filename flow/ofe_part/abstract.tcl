# ofe_part abstract for the top

set ::clock_tree_built 1
set ::ofe_view 1
set design_input $::env(OUT_DIR)/finish.odb
source flow/setup.tcl
set corner [lindex $corners 0]

# Read this corner's parasitics from the final layout
read_spef [file join $out_dir ofe_part_$corner.spef]

# Write the timing view of this corner
# Each corner is written by a run of its own. With several corners loaded,
# every view gets the slow clock-to-output, which hides hold misses at the top.
write_timing_model -library_name ofe_part_$corner -cell_name ofe_part [file join $out_dir ofe_part_$corner.lib]

# Open the TopMetal1 supply pins in the obstruction
# The abstract writer covers each occupied layer with one obstruction over the
# whole block, TopMetal1 included, where the supply straps are the pins that
# the top's grid reaches from TopMetal2. This rewrites the TopMetal1
# obstruction as the block minus each supply pin widened by the layer's
# minimum spacing, so that the top reads this view unchanged: its grid's vias
# land on the pins, and every other TopMetal1 shape of the partition, which
# keeps at least that spacing from the straps, stays covered.
proc subtract_box {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
      lappend kept $box
      continue
    }
    if {$cx0 > $x0} {
      lappend kept [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
      lappend kept [list $cx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {
      lappend kept [list $mx0 $y0 $mx1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend kept [list $mx0 $cy1 $mx1 $y1]
    }
  }
  return $kept
}

proc open_supply_pins {lef_file} {
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spacing [expr {double([[[ord::get_db_tech] findLayer TopMetal1] getSpacing]) / $dbu}]

  # The supply pins' TopMetal1 rectangles, in microns
  set pins {}
  foreach name {VDD VSS} {
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> body]} {
      error "abstract: the LEF has no pin $name"
    }
    if {![regexp {LAYER TopMetal1 ;\n((?:\s+RECT [^\n]*\n)+)} "$body\n" -> rects]} {
      error "abstract: pin $name has no TopMetal1 rectangles"
    }
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
      lappend pins [list $x0 $y0 $x1 $y1]
    }
  }

  # The obstruction over the block, less the widened pins
  set pattern {(\n  OBS\n(?:    LAYER (?!TopMetal1 )[^\n]*\n(?:     RECT [^\n]*\n)+)*)    LAYER TopMetal1 ;\n     RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?=  END)}
  if {![regexp $pattern $lef -> head bx0 by0 bx1 by1]} {
    error "abstract: the LEF has no single TopMetal1 obstruction over the block"
  }
  set boxes [list [list $bx0 $by0 $bx1 $by1]]
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set boxes [subtract_box $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
      [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
  }
  set rects ""
  foreach box $boxes {
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$box]
  }
  if {[regsub $pattern $lef "\\1    LAYER TopMetal1 ;\n$rects" lef] != 1} {
    error "abstract: could not rewrite the TopMetal1 obstruction"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $lef
  close $channel
  puts [format "abstract: TopMetal1 obstruction opened at %d supply pins with %.2f um spacing, %d rectangles" \
    [llength $pins] $spacing [llength $boxes]]
}

# Write the layout view once
# The GDS view is the one that the finishing stage streamed.
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  set lef_file [file join $out_dir ofe_part.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  open_supply_pins $lef_file
}
puts "abstract: ofe_part views written for $corner"
