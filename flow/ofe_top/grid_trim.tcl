# ofe_top: take the core grid's TopMetal1 straps off the partitions
#
# The grid stage lays the core grid's upright TopMetal1 straps across the whole
# core, and in r14 they ran over all four partitions, whose own TopMetal1
# holds their supply straps and signal wires: LVS found 138 places where a top
# wire touched a partition's inner TopMetal1, all on these straps. The
# partition's abstract now obstructs TopMetal1 but for its supply pins, and
# the trim stays as the step that takes the straps off each partition (widened
# by the layer's spacing), drops the vias between them and TopMetal2 except
# those that land on the partition's own supply pins, and drops strap pieces
# that no via joins any more.
proc trim_grid_over_partitions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set top_metal1 [$tech findLayer TopMetal1]
  set margin [expr {round(2.0 * $dbu)}]
  # Partition boxes and their supply pins in die coordinates
  set parts {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ofe_part"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "grid_trim: [$inst getName] stands $orient, expected R0 or MX"
    }
    lappend parts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$inst getITerm $mterm] getNet]
      if {$net eq "NULL"} {
        error "grid_trim: [$inst getName]/[$mterm getName] is not connected"
      }
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne $top_metal1} {
            continue
          }
          set py0 [$pin_box yMin]
          set py1 [$pin_box yMax]
          if {$orient eq "MX"} {
            lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
          }
          lappend pins [list [$net getName] [expr {$x0 + [$pin_box xMin]}] [expr {$y0 + $py0}] \
            [expr {$x0 + [$pin_box xMax]}] [expr {$y0 + $py1}]]
        }
      }
    }
  }
  if {[llength $parts] != 4 || [llength $pins] == 0} {
    error "grid_trim: found [llength $parts] partitions and [llength $pins] TopMetal1 supply pins"
  }
  set cut 0
  set vias_dropped 0
  set pieces_dropped 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      # Vias over a partition stay only on its own supply pins of this net
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set over 0
        foreach part $parts {
          lassign $part px0 py0 px1 py1
          if {$cx >= $px0 && $cx <= $px1 && $cy >= $py0 && $cy <= $py1} {
            set over 1
          }
        }
        if {!$over} {
          continue
        }
        set on_pin 0
        foreach pin $pins {
          lassign $pin pin_net qx0 qy0 qx1 qy1
          if {$pin_net eq $name && $cx >= $qx0 && $cx <= $qx1 && $cy >= $qy0 && $cy <= $qy1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          odb::dbSBox_destroy $box
          incr vias_dropped
        }
      }
      # Cut the TopMetal1 straps at each partition
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set spans [list [list [$box yMin] [$box yMax]]]
        set hit 0
        foreach part $parts {
          lassign $part px0 py0 px1 py1
          if {$x1 <= $px0 || $x0 >= $px1} {
            continue
          }
          set kept {}
          foreach span $spans {
            lassign $span s0 s1
            if {$s1 <= $py0 || $s0 >= $py1} {
              lappend kept $span
              continue
            }
            set hit 1
            if {$s0 < $py0} {
              lappend kept [list $s0 $py0]
            }
            if {$s1 > $py1} {
              lappend kept [list $py1 $s1]
            }
          }
          set spans $kept
        }
        if {!$hit} {
          continue
        }
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr cut
        foreach span $spans {
          lassign $span s0 s1
          odb::dbSBox_create $swire $top_metal1 $x0 $s0 $x1 $s1 $type
        }
      }
      # Drop strap pieces that no via reaches
      set via_boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend via_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} {
          continue
        }
        set joined 0
        foreach via $via_boxes {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx1 > [$box xMin] && $vx0 < [$box xMax] && $vy1 > [$box yMin] && $vy0 < [$box yMax]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          odb::dbSBox_destroy $box
          incr pieces_dropped
        }
      }
    }
  }
  puts "grid_trim: $cut TopMetal1 straps cut at the partitions, $vias_dropped vias and $pieces_dropped unjoined pieces dropped"
  return $cut
}
