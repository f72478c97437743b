# r21 probe: trunk nets with guides longer than one routing tile on Metal1
# to Metal3, on the database named by ODB
read_db $::env(ODB)
set block [ord::get_db_block]
set n 0; set nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set long 0
  foreach g [$net getGuides] {
    set l [[$g getLayer] getName]
    if {$l ni {Metal1 Metal2 Metal3}} continue
    set b [$g getBox]
    if {max([$b dx],[$b dy]) > 7300} { set long [expr {$long + max([$b dx],[$b dy])/1000.0}] }
  }
  if {$long > 0} { incr n; lappend nets [format "%s:%.0f" [$net getName] $long] }
}
puts "lowguides $::env(ODB): $n trunk nets with lower-layer guides longer than a tile"
puts [lrange [lsort -dictionary $nets] 0 40]
