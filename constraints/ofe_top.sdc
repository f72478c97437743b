# ofe_top timing constraints

# Pick the mode
if {[info exists ::ofe_mode]} {
  set mode $::ofe_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "ofe_top.sdc: set ofe_mode or SIGNOFF_MODE to func or shift"
}
set scan_free [expr {[info exists ::ofe_scan_free] && $::ofe_scan_free}]

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period 8.417 [get_ports clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
} elseif {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  error "ofe_top.sdc: unknown mode $mode"
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Test mode is off in function, so the ring clock multiplexer passes ring_clk
  # and both reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_free} {
    # Scan enable is off in function.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The flow times function only and leaves scan enable free there, so that
    # the shift paths from scan enable get their hold repair. Their setup is
    # timed over four core periods and their hold at the launch edge, because
    # scan enable never changes while test_mode is 0, which the scan shift
    # simulation asserts at every change. Sign-off times these paths in shift,
    # against the 16 ns port budget below.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
    # Scan enable also reaches the ring registers, which ring_clk clocks in
    # function; the crossing bound below would time it against ring_clk from
    # the core clock's mean arrival. Sign-off holds scan enable at 0 in
    # function, and in shift the ring registers run on clk, so the flow
    # leaves this path out.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
  }
} else {
  # Shift runs in test mode, where the ring registers are clocked by clk
  # through the ring clock multiplexer.
  set_case_analysis 1 [get_ports test_mode]
  # Both reset pins are held inactive in shift, since in test mode they reach
  # every register unsynchronized.
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# Qualified derates and limits
source constraints/ofe_qual.sdc

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "shift"} {
  # Scan enable changes only within this budget after a rising edge of clk,
  # so that it reaches every scan multiplexer and clock gate before the next.
  set_input_delay {*}$core -max 16.0 [all_inputs -no_clocks]
  set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$core -max 16.0 [all_outputs]
  set_output_delay {*}$core -min 0.0 [all_outputs]
} else {
  # Raster stream
  set raster_in [get_ports {pix_tvalid pix_tdata* pix_tlast pix_tuser}]
  set_input_delay {*}$core -max 3.4 $raster_in
  set_input_delay {*}$core -min 0.0 $raster_in
  set_output_delay {*}$core -max 3.4 [get_ports pix_tready]
  set_output_delay {*}$core -min 0.0 [get_ports pix_tready]

  # Window stream
  set window_in [get_ports {win_tvalid win_tdata* win_tlast win_tuser}]
  set_input_delay {*}$core -max 4.2 $window_in
  set_input_delay {*}$core -min 0.0 $window_in
  set_output_delay {*}$core -max 4.2 [get_ports win_tready]
  set_output_delay {*}$core -min 0.0 [get_ports win_tready]

  # Vectors
  set_output_delay {*}$core -max 3.8 [get_ports vec_*]
  set_output_delay {*}$core -min 0.0 [get_ports vec_*]

  # Test pins
  set test_in [get_ports {scan_en test_mode scan_in*}]
  set_input_delay {*}$core -max 3.4 $test_in
  set_input_delay {*}$core -min 0.0 $test_in
  set_output_delay {*}$core -max 3.4 [get_ports scan_out*]
  set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

  # Register ring
  set ring [at_mean_arrival ring_clk]
  set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
  set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
  set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
  set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

  # Ring clock multiplexer
  # In function the multiplexer passes ring_clk. Its clk input is cut so that
  # the ring registers see one clock, also where the flow's buffering of
  # test_mode hides the case analysis from the multiplexer's select.
  set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux.u_mux]

  # Reset pins
  # Each reset comes from outside at the budget of the other ports, on the
  # clock of its own domain.
  set_input_delay {*}$core -max 3.4 [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]
  set_input_delay {*}$ring -max 3.4 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

  # Asynchronous reset pins
  # Both resets assert asynchronously and are released through two-stage
  # synchronizers, so their paths are bounded to one core period and need no hold check.
  set_max_delay 8.417 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

  # Clock domain crossings
  # clk and ring_clk are asynchronous and meet only at synchronizers and at
  # held handshake payloads, so each crossing is bounded to one core period and
  # needs no hold check.
  set_max_delay 8.417 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 8.417 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
