# Protection diodes beside the pins whose gates or wires the router cannot see
#
# The partition's abstract carries no antenna figures, and an SRAM's view
# gives only part of its own input wire, so OpenROAD's antenna check misses
# charge that crosses a block's edge. Each such pin gets an sg13g2_antennanp
# of its own beside it, on the net that reaches the pin:
#   - ofe_part: each signal input port but the clock;
#   - ofe_top: each signal input of a partition but the clock, and each cell
#     input that a partition output drives;
#   - both levels: each signal input of an SRAM whose net is neither a clock
#     net nor driven by a tie cell.
# The diodes of the ports and of the partitions' inputs are laid before
# global placement, fixed on the free sites nearest their pins, so that the
# placer keeps room for them (reserve_diodes); each carries the pin's name
# in its property "protects". A repair that inserts a buffer at such a pin
# moves the diode behind the buffer, so every stage that repairs after the
# diodes are laid calls guard_diodes before it legalizes: a diode that left
# its pin's net is joined to it again, and a pin with no diode within reach
# gets a new one. The finishing stage writes the report of report_diodes.

set ::diode_master_name sg13g2_antennanp
# Gap from a block's or an SRAM's edge to the diode's spot, in microns: the
# halo is 5 um at both levels
set ::diode_edge_gap 6.0
# Inset of a port's diode into the partition's core, in microns
set ::diode_port_inset 4.0
# A diode counts as beside its pin within this Manhattan distance from the
# spot, in microns. The reserved diodes stand within it; a diode that the
# legalizer places for a later repair can stand further where the rows by the
# pins are full, and the report counts those.
set ::diode_reach 20.0
# A pin gets a new diode only when none stands within this distance
set ::diode_guard_reach 150.0

# Tell a tie cell
proc diode_tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell a net that can take a protection diode
proc diode_signal_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  return 1
}

# Spot just outside a box's nearest edge from a point, in database units
proc diode_spot_outside {box x y gap} {
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# List the protected pins of a level
# Each entry is {kind name net x y}: the net that reaches the pin and the spot
# for its diode, in database units.
proc protected_pins {block level} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($::diode_edge_gap * $dbu)}]
  set pins {}
  if {$level eq "ofe_part"} {
    set core [$block getCoreArea]
    set inset [expr {round($::diode_port_inset * $dbu)}]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || ![diode_signal_net $net]} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
      set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
      lappend pins [list port [$bterm getName] $net $x $y]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set partition [expr {[$master getName] eq "ofe_part"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {![diode_signal_net $net] || [string match -nocase "*clk*" $pin_name]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {!$partition && [diode_tie_driven $net]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [diode_spot_outside $box $x $y $gap] x y
        set kind [expr {$partition ? "partition_input" : "sram_input"}]
        lappend pins [list $kind "[$inst getName]/$pin_name" $net $x $y]
      } elseif {$partition && [$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink isInputSignal] && ![[$gate getMaster] isBlock] \
              && [[$gate getMaster] getName] ne $::diode_master_name} {
            lassign [$sink getAvgXY] found x y
            lappend pins [list partition_load "[$gate getName]/[[$sink getMTerm] getName]" $net $x $y]
          }
        }
      }
    }
  }
  return $pins
}

# Find the diodes of a net within reach of a spot
proc diodes_beside {net x y reach} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::diode_master_name} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      lappend found $inst
    }
  }
  return $found
}

# Name the pin that a diode protects
proc diode_protects {inst} {
  set property [odb::dbStringProperty_find $inst protects]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# Make a diode for a pin
proc make_diode {block net name} {
  set index 0
  while {[$block findInst "pin_diode_$index"] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_master_name] "pin_diode_$index"]
  odb::dbStringProperty_create $diode protects $name
  [$diode findITerm A] connect $net
  return $diode
}

# Join a new cell to the fence that it stands in
proc diode_join_fence {block inst} {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Lay a fixed diode on the free site nearest each port or partition input
# Run before global placement: the sites of the rows are free but for cells
# already placed and hard blockages. The SRAM inputs get theirs from
# guard_diodes after global placement, legalized with the other cells: fixed
# diodes in the rows along a bank's pins crowded the channel where its input
# registers stand, and a trial of the partition then placed a leaf clock
# buffer of those registers across the bank from them. A pin whose nearest free site lies
# beyond twice the reach gets no reserved diode, and guard_diodes gives it one
# later. Returns the number of diodes laid.
proc reserve_diodes {block level} {
  set master [[ord::get_db] findMaster $::diode_master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set search [expr {round(2 * $::diode_reach * [$block getDbUnitsPerMicron])}]
  # Row segments and the sites taken in each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient]]
  }
  set taken {}
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set laid 0
  set unplaced 0
  foreach entry [protected_pins $block $level] {
    lassign $entry kind name net x y
    if {$kind ni {port partition_input}} {
      continue
    }
    set best {}
    foreach segment $rows {
      lassign $segment row_y row_left row_right site orient
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$dy > $search || $row_right - $row_left < $width} {
        continue
      }
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      # Sites from the snapped spot outwards
      set first [expr {($x - $width / 2 - $row_left) / $site}]
      set last [expr {($row_right - $row_left - $width) / $site}]
      for {set step 0} {$step * $site <= $search} {incr step} {
        set found ""
        foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
          if {$index < 0 || $index > $last} {
            continue
          }
          set left [expr {$row_left + $index * $site}]
          set free 1
          foreach cell [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {$left < [lindex $cell 1] && $left + $width > [lindex $cell 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            foreach box $blocked {
              lassign $box bx1 by1 bx2 by2
              if {$left < $bx2 && $left + $width > $bx1 && $row_y < $by2 && $row_y + $height > $by1} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set found $left
            break
          }
        }
        if {$found ne ""} {
          set distance [expr {$dy + abs($found + $width / 2 - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $found $row_y $orient]
          }
          break
        }
        if {$best ne "" && $dy + $step * $site >= [lindex $best 0]} {
          break
        }
      }
    }
    if {$best eq ""} {
      incr unplaced
      continue
    }
    lassign $best distance left row_y orient
    set diode [make_diode $block $net $name]
    $diode setOrient $orient
    $diode setLocation $left $row_y
    $diode setPlacementStatus FIRM
    diode_join_fence $block $diode
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    incr laid
  }
  global_connect
  puts "diodes: $laid diodes laid beside protected pins, $unplaced pins left without a free site in reach"
  return $laid
}

# Put a diode beside each protected pin that has none
# A diode that protects the pin and left its net in a repair joins the net
# again; otherwise a new diode stands at the pin's spot, placed but not legal,
# and the caller legalizes it. Returns the number of diodes joined again or
# added.
proc guard_diodes {block level} {
  set reach [expr {round($::diode_guard_reach * [$block getDbUnitsPerMicron])}]
  set own {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::diode_master_name} {
      set name [diode_protects $inst]
      if {$name ne ""} {
        dict lappend own $name $inst
      }
    }
  }
  set joined 0
  set added 0
  foreach entry [protected_pins $block $level] {
    lassign $entry kind name net x y
    if {[llength [diodes_beside $net $x $y $reach]] > 0} {
      continue
    }
    set done 0
    if {[dict exists $own $name]} {
      foreach diode [dict get $own $name] {
        lassign [$diode getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
          set iterm [$diode findITerm A]
          $iterm disconnect
          $iterm connect $net
          incr joined
          set done 1
          break
        }
      }
    }
    if {!$done} {
      set diode [make_diode $block $net $name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "diodes: $joined diodes joined to their pins' nets again, $added diodes added beside protected pins"
  return [expr {$joined + $added}]
}

# Write the protected pins and their diodes
# A pin counts as beside a diode within the reach, as near one within the
# guard's reach, and as missing otherwise. Returns the number missing.
proc report_diodes {block level path} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::diode_reach * $dbu)}]
  set guard_reach [expr {round($::diode_guard_reach * $dbu)}]
  set counts {}
  set missing {}
  set far {}
  foreach entry [protected_pins $block $level] {
    lassign $entry kind name net x y
    foreach key {pins beside near missing} {
      dict incr counts $kind,$key 0
    }
    dict incr counts $kind,pins
    if {[llength [diodes_beside $net $x $y $reach]] > 0} {
      dict incr counts $kind,beside
    } elseif {[llength [diodes_beside $net $x $y $guard_reach]] > 0} {
      dict incr counts $kind,near
      lappend far "$kind $name [$net getName]"
    } else {
      dict incr counts $kind,missing
      lappend missing "$kind $name [$net getName]"
    }
  }
  set channel [open $path w]
  puts $channel "# Protection diodes beside the pins that a block's view hides (written by flow/diodes.tcl)"
  puts $channel "# level $level; beside: a diode within $::diode_reach um of the pin's spot;"
  puts $channel "# near: within $::diode_guard_reach um only; missing: none within $::diode_guard_reach um"
  puts $channel "kind pins beside near missing"
  foreach kind {port partition_input partition_load sram_input} {
    if {[dict exists $counts $kind,pins]} {
      puts $channel "$kind [dict get $counts $kind,pins] [dict get $counts $kind,beside] [dict get $counts $kind,near] [dict get $counts $kind,missing]"
    }
  }
  foreach line $missing {
    puts $channel "missing $line"
  }
  foreach line $far {
    puts $channel "near $line"
  }
  close $channel
  puts "diodes: [llength $missing] protected pins without a diode, [llength $far] with one near but not beside"
  return [llength $missing]
}
