# ofe_top routing over the line-buffer strips
#
# Each strip covers Metal1 to Metal4 with its obstructions and its upright
# Metal4 supply pins, and the power grid stage crosses those pins with Metal5
# straps every 16 um. Over a strip only TopMetal1 runs upright, so the outer
# strip of each stack is fed along the pin channel between the strips, as the
# plan has it. In r14 the global router put 168 guides on TopMetal1 over strip 2
# and the detailed router left every one of its 195 violations there: shorts
# with the strip's Metal4 supply pins (94 on Metal4), Metal5 and Via4 faults
# from the jogs down to them, and TopMetal1 shorts. The 31 antenna nets of
# r14's final layout were mostly such TopMetal1 crossings too.
#
# Here Metal4 and Metal5 are obstructed over every strip, except a band of
# STRIP_PIN_BAND um along its pin edge for pin access, and TopMetal1 is
# obstructed over each inner strip, whose nets then leave the pin channel
# through its east mouth. The option is read from ::ofe_strip_top_metal1
# (default 1) so that a global routing trial can lift it.
proc block_strips {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set band [expr {round(2.0 * $dbu)}]
  set cover_top_metal1 [expr {![info exists ::ofe_strip_top_metal1] || $::ofe_strip_top_metal1}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]] && [string match "*u_line_buf*" [$inst getName]]} {
      lappend strips $inst
    }
  }
  if {[llength $strips] != 4} {
    error "strips: expected four line-buffer strips, found [llength $strips]"
  }
  # The inner strip of each stack is the one nearer the core's middle
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set by_distance {}
  foreach inst $strips {
    set box [$inst getBBox]
    lappend by_distance [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $inst]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set inner [list [lindex $by_distance 0 1] [lindex $by_distance 1 1]]
  set count 0
  foreach inst $strips {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    # Pins on the macro's bottom edge: R0 keeps them south, MX turns them north
    if {[$inst getOrient] eq "R0"} {
      incr y0 $band
    } elseif {[$inst getOrient] eq "MX"} {
      incr y1 -$band
    } else {
      error "strips: [$inst getName] stands [$inst getOrient], expected R0 or MX"
    }
    set layers {Metal4 Metal5}
    if {$cover_top_metal1 && $inst in $inner} {
      lappend layers TopMetal1
    }
    foreach name $layers {
      odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
      incr count
    }
    puts "strips: [$inst getName] [$inst getOrient] obstructed on $layers"
  }
  return $count
}
