# ofe_part timing constraints

# Pick the mode
if {[info exists ::ofe_mode]} {
  set mode $::ofe_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "ofe_part.sdc: set ofe_mode or SIGNOFF_MODE to func or shift"
}
set scan_free [expr {[info exists ::ofe_scan_free] && $::ofe_scan_free}]
set clock_driver [expr {![info exists ::ofe_view] || !$::ofe_view}]

# Core clock
if {$mode eq "func"} {
  create_clock -name clk -period 8.417 [get_ports clk]
} elseif {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  error "ofe_part.sdc: unknown mode $mode"
}
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode steers nothing inside the partition, so it needs no case analysis.
if {$mode eq "func"} {
  if {!$scan_free} {
    # Scan enable is off in function.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The flow times function only and leaves scan enable free there, so that
    # the shift paths from scan enable get their hold repair. Their setup is
    # timed over four core periods and their hold at the launch edge, because
    # scan enable never changes while test_mode is 0, which the scan shift
    # simulation asserts at every change. Sign-off times these paths in shift,
    # against the 20 ns port budget below.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
  }
} else {
  # The top holds its reset pins inactive in shift, and in test mode the reset
  # reaches the partition unsynchronized, so rst_n is high for the whole shift.
  set_case_analysis 1 [get_ports rst_n]
}

# Qualified derates and limits
source constraints/ofe_qual.sdc

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
if {$clock_driver} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
# Every input comes from a register in the top and every output goes to one.
# The top's wiring takes 4.2 ns of the cycle in and 5.0 ns out, and half of the
# period in shift. Scan enable changes only within the shift budget after a
# rising edge of clk, so that it reaches every scan multiplexer and clock gate
# before the next.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "func"} {
  set input_budget 4.2
  set output_budget 5.0
} else {
  set input_budget 20.0
  set output_budget 20.0
}
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
