# Partition stage timing and clock figures

# List every pin of the clock network, the clock port included
proc clock_tree_pins {} {
  set pins [list [sta::get_port_pin_error pin clk]]
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the worst rise or fall slew of a pin at one corner, in ns
proc pin_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 4])}]
    }
  }
  return $worst
}

# Give the worst slew over a net's pins at one corner, in ns
proc net_slew {net corner} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew [sta::find_pin [$iterm getName]] $corner])}]
  }
  return $worst
}

# Write the paths of a stage and add its timing and clock figures to its report
# Setup is read at the slow corner and hold at both, since the banks' hold
# time is longest at the slow corner.
proc report_stage_timing {stage} {
  global out_dir corners
  set slow [lindex $corners 0]
  set paths [file join $out_dir ${stage}_timing.rpt]
  report_checks -path_delay max -corner $slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3 >> $paths
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

  set lines {}
  foreach corner $corners {
    lappend lines [format "setup_slack_ns_%s %.3f" $corner [worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_ns_%s %.3f" $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_slack_ns_%s %.3f" $corner [worst_slack -min -corner $corner]]
  }
  lappend lines "max_slew_violations [sta::max_slew_violation_count]"
  lappend lines "max_capacitance_violations [sta::max_capacitance_violation_count]"
  lappend lines "max_fanout_violations [sta::max_fanout_violation_count]"

  # Clock latency of every register and bank clock pin, midway between early and late
  set sinks [dict get [::clock_arrival::latencies {}] clk]
  foreach corner $corners {
    set registers {}
    set banks {}
    dict for {pin times} $sinks {
      set latency [expr {1e9 * [dict get $times $corner]}]
      lappend registers $latency
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        lappend banks $latency
      }
    }
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lines [format "clock_latency_ns_%s %.3f %.3f %.3f" $corner $earliest $mean $latest]
    lappend lines [format "clock_skew_ns_%s %.3f" $corner [expr {$latest - $earliest}]]
    if {[llength $banks]} {
      lappend lines [format "bank_clock_latency_ns_%s %.3f %.3f" $corner [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
    }
  }

  # Clock slew at every pin of the tree
  set tree_pins [clock_tree_pins]
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $tree_pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend lines [format "clock_slew_max_ns_%s %.3f %s" $corner $worst $worst_pin]
  }

  set channel [open [file join $out_dir $stage.rpt] a]
  puts $channel [join $lines \n]
  close $channel
  puts "$stage: [join $lines {, }]"
}

# Set the kit's via resistances
proc set_via_resistance {} {
  global qual
  dict for {via values} $qual(via_res) {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * [dict get $values res]}]
  }
}

# Extract parasitics and read them at each loaded corner through a SPEF
# The kit's rules give nominal RC. The slow corner takes the capacitance 12%
# higher and the fast corner 12% lower, as sign-off does, and adjust_rc
# scales from the nominal extraction each time.
proc extract_corners {name} {
  global qual corners out_dir
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $qual(rcx_rules)
  foreach corner $corners {
    set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $qual(role,$corner)]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef [file join $out_dir ${name}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}
