# Port budgets of ofe_top from its hand-off views

# Read the kit and the block's layout and timing views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(BLOCK_LIBERTY)
puts "check_ports: views of ofe_top read"

# Link the chip-side wrapper
read_verilog $::env(WRAPPER)
link_design ofe_top_wrapper

# Compare the pins of the layout and timing views
set master [[ord::get_db] findMaster ofe_top]
if {$master eq "NULL"} {
  error "check_ports: the LEF has no macro ofe_top"
}
# write_timing_model lists the supplies as plain input pins, so they are
# compared too.
set lef_pins {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
}
set liberty_pins {}
foreach pin [get_pins u_block/*] {
  lappend liberty_pins [get_property $pin lib_pin_name]
}
set lef_only {}
foreach name $lef_pins {
  if {$name ni $liberty_pins} {
    lappend lef_only $name
  }
}
set liberty_only {}
foreach name $liberty_pins {
  if {$name ni $lef_pins} {
    lappend liberty_only $name
  }
}
if {[llength $lef_only] || [llength $liberty_only]} {
  error "check_ports: pins only in the LEF: $lef_only; only in the Liberty view: $liberty_only"
}
puts "check_ports: [llength $lef_pins] pins alike in the LEF and the Liberty view"

# Read the clock arrival at the reference registers
set arrivals {}
set channel [open $::env(BLOCK_CLOCKS)]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign $line clock corner early late mean register
  dict set arrivals $clock $register [list $early $late]
}
close $channel

# Move the block's constraints to the wrapper's ports
# The budgets count from a register inside the block, which the Liberty view
# does not have. Each delay is moved by that register's clock arrival, late
# for a maximum and early for a minimum, as the block's own timing does.
# Commands on objects inside the block are left out.
set channel [open $::env(BLOCK_SDC)]
set sdc_text [regsub -all {\\\n\s*} [read $channel] { }]
close $channel
set wrapper_lines {}
set budgets {}
set constants {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)\[get_ports \{([^\}]+)\}\]$} \
         $line -> command delay clock side options port]} {
    if {$side eq "max"} {
      dict set budgets $port [list $clock $delay]
    }
    if {[regexp {(.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)} $options -> before register after]} {
      if {![dict exists $arrivals $clock $register]} {
        error "check_ports: no clock arrival recorded for $register"
      }
      set arrival [lindex [dict get $arrivals $clock $register] [expr {$side eq "max"}]]
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set options "$before$after"
    }
    lappend wrapper_lines [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" \
      $command $delay $clock $side $options $port]
  } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
    puts "check_ports: left out: $line"
    incr dropped
  } else {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
      lappend constants $port
    }
    lappend wrapper_lines $line
  }
}
if {![dict size $budgets]} {
  error "check_ports: $::env(BLOCK_SDC) sets no port budgets"
}
set wrapper_sdc [file join $::env(WORK_DIR) ofe_top_wrapper.sdc]
set channel [open $wrapper_sdc w]
puts $channel [join $wrapper_lines \n]
close $channel
read_sdc $wrapper_sdc
puts "check_ports: [dict size $budgets] port budgets moved to the wrapper, $dropped inner commands left out"

# Read the specification's port budgets in mode func
# Each entry of the limits is a name pattern with its input and output delay
# range; the first entry that matches a port and its direction holds.
set entries {}
set entry {}
set channel [open $::env(LIMITS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\[} $line]} {
    if {[dict size $entry]} {
      lappend entries $entry
    }
    set entry [expr {[string trim $line] eq {[[timing.port]]} ? {table port} : {}}]
  } elseif {[dict size $entry] && [regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set entry $key [string map {[ {} ] {} , { } \" {}} $value]
  }
}
close $channel
if {[dict size $entry]} {
  lappend entries $entry
}
set func_entries {}
foreach entry $entries {
  if {"func" in [dict get $entry modes]} {
    lappend func_entries $entry
  }
}
set entries $func_entries
if {![llength $entries]} {
  error "check_ports: $::env(LIMITS) gives no port budgets for mode func"
}

# Tighten budgets on request, to prove that the check fails
# PORT_BUDGET holds pairs such as win_*=4.8.
if {[info exists ::env(PORT_BUDGET)]} {
  foreach pair $::env(PORT_BUDGET) {
    lassign [split $pair =] name value
    set entries [lmap entry $entries {
      if {[dict get $entry name] eq $name} {
        foreach key {input_ns output_ns} {
          if {[dict exists $entry $key]} {
            dict set entry $key [list 0.0 $value]
          }
        }
      }
      set entry
    }]
  }
}

# Time every port that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set key [expr {$direction eq "in" ? "input_ns" : "output_ns"}]
  set found -1
  foreach entry $entries {
    if {[string match [dict get $entry name] $name] && [dict exists $entry $key]} {
      set found [lsearch -exact $entries $entry]
      break
    }
  }
  if {$found < 0} {
    error "check_ports: the limits give no budget for $name"
  }
  set group [list $found $direction]
  if {$group ni $groups} {
    lappend groups $group
    set pattern($group) [dict get $entry name]
    set spec($group) [lindex [dict get $entry $key] 1]
    set ports($group) {}
    set clocks($group) {}
    set sdc($group) {}
    set timed($group) {}
    set faults($group) {}
    set constant_count($group) 0
  }
  lappend ports($group) $name
  if {![dict exists $budgets $name]} {
    lappend faults($group) "no budget on $name"
    continue
  }
  lassign [dict get $budgets $name] clock delay
  if {$clock ni $clocks($group)} {
    lappend clocks($group) $clock
  }
  lappend sdc($group) $delay
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set path_ends [find_timing_paths $side $port -path_delay max -group_path_count 1]
  if {[llength $path_ends]} {
    set slack [tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]]
    lappend timed($group) [list $slack [expr {$delay + $slack}] $name]
  } elseif {$name in $constants} {
    incr constant_count($group)
  } else {
    lappend faults($group) "$name untimed"
  }
}

# Compare each group with its budget
# A group passes when every port meets the block's constraint with
# non-negative slack, the constraint leaves the outside at least the
# specification's budget, and every port is timed or held constant.
set format "%-11s %-3s %-12s %5s %7s %7s %8s %10s  %-18s %s"
set lines [list [format $format ports dir clock count spec_ns sdc_ns slack_ns outside_ns "worst port" result]]
set failures 0
foreach group [lsort -index 0 -integer $groups] {
  set worst_slack "-"
  set outside "-"
  set worst_port "-"
  set sdc_budget "-"
  if {[llength $sdc($group)]} {
    set sdc_budget [format %.2f [tcl::mathfunc::min {*}$sdc($group)]]
    if {$sdc_budget < $spec($group) - 1e-6} {
      lappend faults($group) "constraint below budget"
    }
  }
  if {[llength $timed($group)]} {
    lassign [lindex [lsort -real -index 0 $timed($group)] 0] worst_slack - worst_port
    set outside [tcl::mathfunc::min {*}[lmap item $timed($group) {lindex $item 1}]]
    if {$worst_slack < 0} {
      lappend faults($group) "negative slack"
    }
    if {$outside < $spec($group) - 1e-6} {
      lappend faults($group) "budget missed"
    }
    set worst_slack [format %.3f $worst_slack]
    set outside [format %.3f $outside]
  }
  set result pass
  if {[llength $faults($group)]} {
    set result "FAIL: [join $faults($group) {, }]"
    incr failures
  }
  if {$constant_count($group)} {
    append result " ($constant_count($group) held constant)"
  }
  lappend lines [format $format $pattern($group) [lindex $group 1] [join $clocks($group) ,] \
    [llength $ports($group)] [format %.2f $spec($group)] $sdc_budget $worst_slack $outside $worst_port $result]
}
set verdict [expr {$failures ? "FAIL, $failures of [llength $groups] port groups" : "PASS, [llength $groups] port groups"}]
lappend lines "check_ports: ofe_top port budgets at slow_1p08V_125C in mode func: $verdict"
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
  exit 1
}
