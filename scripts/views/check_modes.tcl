# Test controls of a hand-off SDC

# The ports that each level and mode holds by case analysis, as sign-off
# reads the constraints: tclsh check_modes.tcl LEVEL MODE SDC
lassign $argv level mode sdc_file
set held {
  ofe_top,func  {scan_en 0 test_mode 0}
  ofe_top,shift {test_mode 1 rst_n 1 ring_rst_n 1}
  ofe_part,func {scan_en 0}
  ofe_part,shift {rst_n 1}
}
if {![dict exists $held $level,$mode]} {
  puts "check_modes: no rule for $level in mode $mode: FAIL"
  exit 1
}

# Read the written constraints
if {[catch {open $sdc_file} channel]} {
  puts "check_modes: cannot read $sdc_file: FAIL"
  exit 1
}
set text [read $channel]
close $channel

# Join continued lines, since write_sdc breaks long exceptions
set text [string map [list "\\\n" " "] $text]

# Find each held port with its value
set misses {}
dict for {port value} [dict get $held $level,$mode] {
  set pattern "set_case_analysis $value \\\[get_ports \\{?$port\\}?\\\]"
  if {![regexp -line -- "^$pattern\$" $text]} {
    lappend misses "$port not held at $value"
  }
}

# Look for exceptions from a held port, which would time a constant
dict for {port value} [dict get $held $level,$mode] {
  set pattern "^set_(multicycle_path|false_path|max_delay|min_delay)\[^\\n\]*-from \\\[get_ports \\{?$port\\}?\\\]"
  if {[regexp -line -- $pattern $text]} {
    lappend misses "an exception from $port"
  }
}

if {[llength $misses]} {
  puts "check_modes: $level $mode: [join $misses {, }]: FAIL"
  exit 1
}
puts "check_modes: $level $mode: [dict size [dict get $held $level,$mode]] ports held as sign-off holds them: PASS"
