// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift-mode budget of scan_en at the level's port
  // The top's port budget is 16 ns, and the partition's 20 ns adds the top's
  // wiring to its pins.
`ifdef SCAN_TOP
  localparam int CHAINS = 36;
  localparam string LEVEL = "ofe_top";
  localparam real SCAN_EN_BUDGET_NS = 16.0;
`else
  localparam int CHAINS = 8;
  localparam string LEVEL = "ofe_part";
  localparam real SCAN_EN_BUDGET_NS = 20.0;
`endif
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 5 * (MAX_LENGTH + 16);
  localparam int REPORTED_MISSES = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold both reset pins inactive and every functional input quiet
`ifdef SCAN_TOP
  ofe_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .pix_tvalid     (1'b0),
    .pix_tready     (),
    .pix_tdata      (32'h0),
    .pix_tlast      (1'b0),
    .pix_tuser      (1'b0),
    .win_tvalid     (1'b0),
    .win_tready     (),
    .win_tdata      (256'h0),
    .win_tlast      (1'b0),
    .win_tuser      (1'b0),
    .vec_valid      (),
    .vec_dx         (),
    .vec_dy         (),
    .vec_cost       (),
    .vec_first      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  ofe_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pw_valid      (1'b0),
    .pw_last       (1'b0),
    .pw_data       (256'h0),
    .pt_valid      (1'b0),
    .pt_last       (1'b0),
    .pt_data       (64'h0),
    .pw_credit     (),
    .pw_open       (),
    .pt_credit     (),
    .pv_valid      (),
    .pv_tag        (),
    .pv_dx         (),
    .pv_dy         (),
    .pv_cost       (),
    .cfg_bias_x    (7'h0),
    .cfg_bias_y    (6'h0),
    .cfg_subpix_en (1'b0)
  );
`endif

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Check every change of scan enable
  // A change must come with test_mode at 1, after a rising edge of clk and
  // within the level's shift budget of it, as sign-off times scan_en in shift.
  // The test_mode check is what lets the flow's function view time paths from
  // scan_en over four core periods, since scan_en is then static in function.
  realtime last_rise = -1.0;
  logic scan_en_seen = 1'b0;
  int scan_en_changes;
  int scan_en_errors;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  // Skip events that leave the value as it was, such as the one at time 0
  // A change at the same time as a rising edge can run before or after the
  // edge's own process, so it reads 0 ns or a whole period after last_rise.
  always @(scan_en) begin
    if (scan_en !== scan_en_seen) begin
      realtime since_edge;
      scan_en_seen = scan_en;
      scan_en_changes++;
      since_edge = $realtime - last_rise;
      if (test_mode !== 1'b1) begin
        $display("scan: ERROR, scan_en changed at %0.3f ns with test_mode %b", $realtime, test_mode);
        scan_en_errors++;
      end
      if (last_rise < 0.0) begin
        $display("scan: ERROR, scan_en changed at %0.3f ns, before the first rising edge of clk", $realtime);
        scan_en_errors++;
      end else if (since_edge == 0.0 || since_edge >= SHIFT_PERIOD_NS) begin
        $display("scan: ERROR, scan_en changed at %0.3f ns on a rising edge of clk", $realtime);
        scan_en_errors++;
      end else if (since_edge > SCAN_EN_BUDGET_NS) begin
        $display("scan: ERROR, scan_en changed at %0.3f ns, %0.3f ns after the clk edge at %0.3f ns, over the %0s shift budget of %0.1f ns",
                 $realtime, since_edge, last_rise, LEVEL, SCAN_EN_BUDGET_NS);
        scan_en_errors++;
      end
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int longest;
  int run;
  int cycles;
  int failures;

  // Read the traced chains: chain, length, inversion
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: give the chain table as +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %0s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    while ($fscanf(file, "%d %d %d\n", chain, count, flip) == 3) begin
      if (chain < 0 || chain >= CHAINS || count < 1 || count > MAX_LENGTH) begin
        $fatal(1, "scan: bad row for chain %0d in %0s", chain, path);
      end
      length[chain] = count;
      inverted[chain] = flip[0];
    end
    $fclose(file);
  endtask

  // Build the patterns: runs of 0 and 1, alternating, random, then a flush
  // Each run is longer than any chain, so that every flop, the reset
  // synchronizers' included, holds a long 0 and a long 1 while others change.
  task automatic build_stimulus();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    run = longest + 16;
    cycles = 4 * run + longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / run)
          0: stimulus[cycle][chain] = 1'b0;
          1: stimulus[cycle][chain] = 1'b1;
          2: stimulus[cycle][chain] = 1'((cycle + chain) % 2);
          3: stimulus[cycle][chain] = 1'($urandom);
          default: stimulus[cycle][chain] = 1'b0;
        endcase
      end
    end
  endtask

  // Count the cycles at which the output does not follow the input by delay
  function automatic int misses(int chain, int delay);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (observed[cycle][chain] !== (stimulus[cycle - delay + 1][chain] ^ inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the delay at which the output follows the input, or 0
  function automatic int seen_delay(int chain);
    for (int delay = 1; delay <= 2 * longest && delay < cycles; delay++) begin
      if (misses(chain, delay) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int reported;
    int test_mode_value;
    real scan_en_delay;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    build_stimulus();

    // Let a bad input override test mode, to show the reset hazard
    if ($value$plusargs("test_mode=%d", test_mode_value)) begin
      test_mode = test_mode_value[0];
    end
    $display("scan: %0d chains, longest %0d flops, test_mode %0b, clk at %0.1f ns",
             CHAINS, longest, test_mode, SHIFT_PERIOD_NS);

    // Let a bad input delay the scan enable change
    // By default scan_en changes 6 ns after a rising edge of clk, beyond the
    // clock insertion limit of 5.1 ns, because port budgets count from the
    // mean clock arrival at the registers.
    if (!$value$plusargs("scan_en_delay_ns=%f", scan_en_delay)) begin
      scan_en_delay = 6.0;
    end
    if (scan_en_delay < 0.0 || scan_en_delay > SHIFT_PERIOD_NS) begin
      $fatal(1, "scan: +scan_en_delay_ns=%0.3f is outside 0 to %0.1f ns", scan_en_delay, SHIFT_PERIOD_NS);
    end
    $display("scan: scan_en changes %0.3f ns after a rising edge of clk, %0s shift budget %0.1f ns",
             scan_en_delay, LEVEL, SCAN_EN_BUDGET_NS);

    // Raise scan enable after a few capture cycles
    // The enable then reaches every scan multiplexer and clock gate as a live
    // signal, not as a constant that the simulator could fold away.
    repeat (4) @(posedge clk);
    fork
      #(scan_en_delay) scan_en = 1'b1;
    join_none
    @(negedge clk);
    $display("scan: shifting %0d cycles: %0d of 0, %0d of 1, %0d alternating, %0d random, %0d flush",
             cycles, run, run, run, run, longest);

    // Shift: drive on the falling edge, read after the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        observed[cycle - 1] = scan_out;
      end
      scan_in = stimulus[cycle];
      if (cycle % run == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end
    @(negedge clk);
    observed[cycles - 1] = scan_out;

    // Check each chain against its traced length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int missed;
      if (length[chain] == 0) begin
        $display("scan: chain %0d: not traced, FAIL", chain);
        failures++;
        continue;
      end
      missed = misses(chain, length[chain]);
      if (missed == 0) begin
        $display("scan: chain %0d: %0d flops, %0d bits checked, pass", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        int delay;
        failures++;
        reported = 0;
        for (int cycle = length[chain] - 1; cycle < cycles && reported < REPORTED_MISSES; cycle++) begin
          if (observed[cycle][chain] !== (stimulus[cycle - length[chain] + 1][chain] ^ inverted[chain])) begin
            $display("scan: chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                     observed[cycle][chain], stimulus[cycle - length[chain] + 1][chain] ^ inverted[chain]);
            reported++;
          end
        end
        delay = seen_delay(chain);
        if (delay > 0) begin
          $display("scan: chain %0d: %0d flops expected, %0d misses, the output follows scan_in at %0d, FAIL",
                   chain, length[chain], missed, delay);
        end else begin
          $display("scan: chain %0d: %0d flops expected, %0d misses, the output follows scan_in at no delay, FAIL",
                   chain, length[chain], missed);
        end
      end
    end

    // Report scan enable
    if (scan_en_changes == 0) begin
      $display("scan: scan_en never changed, so its timing went unchecked, FAIL");
      scan_en_errors++;
    end else begin
      $display("scan: scan_en changes checked: %0d, errors: %0d", scan_en_changes, scan_en_errors);
    end

    if (failures == 0 && scan_en_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d scan_en errors", failures, CHAINS, scan_en_errors);
    end
    $finish;
  end

endmodule
