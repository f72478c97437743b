# Interface constraints of a level in one mode

# Load the level at the slow corner
# The constraints carry the derates of the corner that they are read at, and
# the slow corner's include the aging derate.
set ::env(CORNERS) slow_1p08V_125C
set design_input $::env(OUT_DIR)/finish.odb
source flow/setup.tcl
set corner [lindex $corners 0]

# Read the corner's parasitics
read_spef -corner $corner [file join $out_dir ${level}_$corner.spef]

# Read the mode's constraints into a mode of their own
# The setup has read the functional constraints before the parasitics, with
# ideal clocks. A fresh mode starts from empty constraints, and its port
# budgets are then measured from registers on the extracted tree.
set mode $::env(MODE)
set_mode $mode
define_scene ${mode}_$corner -mode $mode -liberty $qual(liberty,$corner) -spef $corner
set ::clock_tree_built 1
set ::ofe_mode $mode

# Clear the flow's free scan enable, which the setup sets for the hold repair,
# so that the mode's constraints are the ones that sign-off times
set ::ofe_scan_free 0
utl::teeStringBegin
read_sdc -mode $mode constraints/$level.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "views: constraints/$level.sdc names an object that does not exist in mode $mode"
}

# Write the constraints
set views_dir $::env(VIEWS_DIR)
set sdc_file [file join $views_dir ${level}_$mode.sdc]
write_sdc -no_timestamp $sdc_file

# Find the reference registers that the port budgets count from
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin 1
}

# Time the mode, which also brings the clock arrivals up to date
report_wns -digits 3
report_tns -digits 3

# Record the early and late clock arrival at each reference register
# The Liberty view has no registers inside, so whoever times the ports from
# it adds these arrivals to the budgets.
set lines [list "clock corner early_ns late_ns mean_ns register"]
dict for {clock pins} $references {
  foreach pin_name [dict keys $pins] {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set key [list $clock ${mode}_$corner rise]
    set early [dict get [::clock_arrival::edges $vertex rise min] $key]
    set late [dict get [::clock_arrival::edges $vertex rise max] $key]
    lappend lines [format "%s %s %.3f %.3f %.3f %s" $clock $corner [expr {1e9 * $early}] [expr {1e9 * $late}] \
      [mean_clock_arrival $clock ${mode}_$corner] $pin_name]
  }
}
set channel [open [file join $views_dir ${level}_${mode}_clocks.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "views: $level constraints written for mode $mode"
