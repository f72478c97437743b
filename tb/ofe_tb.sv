// Optical-flow engine top-level testbench

`timescale 1ns/1ps

module ofe_tb;
  import ofe_model_pkg::*;
  import ofe_stimulus_pkg::*;

  // Search columns assumed of the partitions (+sad_cols=N overrides it)
  localparam int SAD_COLS = 12;

  localparam real RING_PERIOD_NS = 50.0;
  localparam int STATUS_SETTLE_CYCLES = 160;
  localparam real INTERVAL_LIMIT = 68.0;
  localparam int TRANSFER_PLACEMENTS = 64;
  localparam int RESEND_PLACEMENTS = 64;
  localparam int NO_START_CYCLES = 300;

  localparam bit [7:0] STATUS_TAG_ERR = 8'h01;
  localparam bit [7:0] STATUS_WIN_FRAME_ERR = 8'h02;
  localparam bit [7:0] STATUS_PIX_FRAME_ERR = 8'h04;
  localparam bit [7:0] STATUS_DROP = 8'h08;
  localparam bit [7:0] STATUS_SET_PENDING = 8'h10;
  localparam bit [7:0] STATUS_ACTIVE_LEVEL = 8'h20;
  localparam bit [7:0] STATUS_BUSY = 8'h40;
  localparam bit [7:0] STATUS_CORE_READY = 8'h80;
  localparam bit [7:0] STATUS_FLAGS = 8'h0F;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic [31:0] pix_tdata = 32'h0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic win_tvalid = 1'b0;
  logic win_tready;
  logic [255:0] win_tdata = 256'h0;
  logic win_tlast = 1'b0;
  logic win_tuser = 1'b0;
  logic vec_valid;
  logic [9:0] vec_dx;
  logic [8:0] vec_dy;
  logic [13:0] vec_cost;
  logic vec_first;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = 36'h0;
  logic [35:0] scan_out;

  ofe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .win_tvalid(win_tvalid),
    .win_tready(win_tready),
    .win_tdata(win_tdata),
    .win_tlast(win_tlast),
    .win_tuser(win_tuser),
    .vec_valid(vec_valid),
    .vec_dx(vec_dx),
    .vec_dy(vec_dy),
    .vec_cost(vec_cost),
    .vec_first(vec_first),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    bit [31:0] data;
    bit last;
    bit user;
  } pix_beat_t;

  typedef struct {
    bit [255:0] data;
    bit last;
    bit user;
  } win_beat_t;

  typedef struct {
    bit [7:0] data;
    int gap;
    int tag;
  } ring_beat_t;

  typedef struct {
    longint due;
    bit [7:0] data;
    bit check;
    int tag;
  } ring_expected_t;

  // run settings
  string test_name = "workload";
  int seed = 1;
  int sad_cols = SAD_COLS;
  real period_ns = 8.417;
  int core_reset_cycles;
  longint watchdog_cycles = 60000;
  ofe_random rng;
  ofe_random drive_rng;
  ofe_model model;
  ofe_ring_model ring;

  // core clock domain
  longint cycle = 0;
  pix_beat_t pix_queue[$];
  win_beat_t win_queue[$];
  int pix_stall_percent = 0;
  int win_stall_percent = 0;
  longint pix_limit = -1;
  longint pix_accepted_total = 0;
  bit pix_accept = 1'b0;
  bit win_accept = 1'b0;
  int core_hold = 0;
  int core_resets = 0;
  int levels_cut = 0;
  longint core_reset_cycle = -1000000;
  realtime clk_rise_time = 0.0;
  bit started = 1'b0;

  // ring clock domain
  wire ring_drive_clk = test_mode ? clk : ring_clk;
  longint ring_cycle = 0;
  ring_beat_t ring_queue[$];
  ring_expected_t ring_expected[$];
  int ring_in_tag = 0;
  int ring_hold = 0;
  int ring_resets = 0;
  bit ring_in_reset = 1'b1;
  int ring_packets_sent = 0;
  int ring_packets_back = 0;
  bit [7:0] ring_results[int];
  int ring_max_gap = 0;
  int commits_executed = 0;
  bit commit_unconfirmed = 1'b0;

  // Run clk from +period_ns and ring_clk at 20 MHz with an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  initial begin
    #(13.7);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Stop a run whose clocks or processes have stalled
  initial begin
    #(4_000_000);
    fail("watchdog: 4 ms of simulated time");
    finish_run();
  end

  function automatic void fail(string message);
    model.error(message);
  endfunction

  function automatic void finish_run();
    $display("[%0d] %0d vectors checked, largest latency %0d, %0d levels started, %0d core resets, %0d ring resets",
             cycle, model.vectors_checked, model.latency_max, model.levels_started, core_resets, ring_resets);
    if (model.vectors_checked > 0)
      $display("FIGURE latency_cycles %0d", model.latency_max);
    if (model.windows_timed > 0)
      $display("%0d windows to idle partitions, the longest taken in %0d cycles", model.windows_timed,
               model.idle_window_cycles_max);
    if (model.expected.size() != 0)
      fail($sformatf("%0d vectors still outstanding at the end", model.expected.size()));
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Sample just before each rising edge of clk
  function automatic void sample_core();
    pix_accept = pix_tvalid && pix_tready;
    win_accept = win_tvalid && win_tready;
    if (!started)
      return;
    if (!rst_n || core_hold > 0) begin
      if (pix_tready)
        fail("pix_tready high while the core is in reset");
      if (win_tready)
        fail("win_tready high while the core is in reset");
      if (vec_valid)
        fail("vec_valid high while the core is in reset");
      if (!rst_n) begin
        if (core_hold == 0) begin
          core_resets++;
          if (model.busy())
            levels_cut++;
        end
        model.core_reset(cycle, ring.committed_any, ring.last_committed);
        core_reset_cycle = cycle;
        core_hold = test_mode ? 0 : 2;
      end else
        core_hold--;
      return;
    end

    if (pix_accept)
      model.raster_beat_accepted(cycle, pix_tdata, pix_tlast, pix_tuser);
    if (win_accept)
      model.window_beat_accepted(cycle, win_tdata, win_tlast, win_tuser);
    if (!win_tvalid)
      model.window_source_gap();
    if (vec_valid)
      model.vector_presented(cycle, int'($signed(vec_dx)), int'($signed(vec_dy)), int'(vec_cost), vec_first);
    model.tick(cycle);

    if (cycle % 20000 == 0)
      $display("[%0d] %0d vectors, raster queue %0d, window queue %0d", cycle, model.vectors_checked,
               pix_queue.size(), win_queue.size());
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (model.errors > model.error_limit)
      finish_run();
  endfunction

  // Drive a quarter period after each rising edge of clk
  function automatic void drive_core();
    if (pix_accept) begin
      void'(pix_queue.pop_front());
      pix_accepted_total++;
    end
    if (!(pix_tvalid && !pix_accept)) begin
      if (pix_queue.size() > 0 && (pix_limit < 0 || pix_accepted_total < pix_limit) &&
          !drive_rng.chance(pix_stall_percent)) begin
        pix_tvalid = 1'b1;
        pix_tdata = pix_queue[0].data;
        pix_tlast = pix_queue[0].last;
        pix_tuser = pix_queue[0].user;
      end else begin
        pix_tvalid = 1'b0;
        pix_tdata = drive_rng.next();
        pix_tlast = drive_rng.chance(50);
        pix_tuser = drive_rng.chance(50);
      end
    end

    if (win_accept)
      void'(win_queue.pop_front());
    if (!(win_tvalid && !win_accept)) begin
      if (win_queue.size() > 0 && !drive_rng.chance(win_stall_percent)) begin
        win_tvalid = 1'b1;
        win_tdata = win_queue[0].data;
        win_tlast = win_queue[0].last;
        win_tuser = win_queue[0].user;
      end else begin
        win_tvalid = 1'b0;
        for (int n = 0; n < 8; n++)
          win_tdata[32 * n +: 32] = drive_rng.next();
        win_tlast = drive_rng.chance(50);
        win_tuser = drive_rng.chance(50);
      end
    end
  endfunction

  initial begin
    wait (started);
    forever begin
      @(negedge clk);
      cycle++;
      sample_core();
      @(posedge clk);
      #(period_ns / 4.0);
      drive_core();
    end
  end

  // Sample just before each rising edge of the ring node's clock
  function automatic void sample_ring();
    ring_expected_t item;
    if (!started)
      return;
    if (!ring_rst_n) begin
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
      if (!ring_in_reset) begin
        ring_resets++;
        if (commit_unconfirmed)
          model.commit_lost(cycle);
        if (cycle - core_reset_cycle < 300)
          model.resend_cancelled(cycle);
        commit_unconfirmed = 1'b0;
      end
      ring_in_reset = 1'b1;
      ring.reset();
      ring_expected.delete();
      ring_hold = test_mode ? 0 : 2;
      return;
    end
    ring_in_reset = 1'b0;

    // ignore beats until the release is synchronized
    if (ring_hold > 0) begin
      if (ring_out_valid)
        fail("ring_out_valid high before the ring reset was released inside");
      ring_hold--;
      return;
    end

    // predict the output of each input beat
    if (ring_in_valid) begin
      item.data = ring.beat(ring_in_data);
      item.check = !ring.dynamic_read;
      item.due = ring_cycle + 2;
      item.tag = ring_in_tag;
      ring_expected.push_back(item);
      if (ring.commit_event) begin
        model.commit_written(cycle, ring.last_committed);
        commits_executed++;
        commit_unconfirmed = 1'b1;
      end
      if (ring.clear_event)
        model.clear_written(cycle);
    end

    // compare each output beat two cycles later
    if (ring_expected.size() > 0 && ring_expected[0].due == ring_cycle) begin
      item = ring_expected.pop_front();
      if (!ring_out_valid)
        fail($sformatf("ring beat %0d of packet %0d did not come out", item.tag % 4, item.tag / 4));
      else if (item.check && ring_out_data != item.data)
        fail($sformatf("ring beat %0d of packet %0d is %02x, expected %02x", item.tag % 4, item.tag / 4,
                       ring_out_data, item.data));
      if (item.tag % 4 == 2) begin
        ring_results[item.tag / 4] = ring_out_data;
        ring_packets_back = item.tag / 4 + 1;
      end
    end else if (ring_out_valid)
      fail($sformatf("ring_out_valid with no beat due (data %02x)", ring_out_data));
  endfunction

  function automatic void drive_ring();
    ring_beat_t item;
    if (!ring_rst_n) begin
      ring_in_valid = drive_rng.chance(70);
      ring_in_data = 8'(drive_rng.next());
    end else if (ring_queue.size() > 0 && ring_queue[0].gap > 0) begin
      ring_queue[0].gap--;
      ring_in_valid = 1'b0;
      ring_in_data = 8'(drive_rng.next());
    end else if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = item.data;
      ring_in_tag = item.tag;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(drive_rng.next());
    end
  endfunction

  initial begin
    wait (started);
    forever begin
      @(negedge ring_drive_clk);
      ring_cycle++;
      sample_ring();
      @(posedge ring_drive_clk);
      #((test_mode ? period_ns : RING_PERIOD_NS) / 4.0);
      drive_ring();
    end
  end

  // Ring packets

  task automatic ring_packet(bit [7:0] header, bit [7:0] address, bit [7:0] data, output bit [7:0] result);
    int id;
    int resets;
    longint start;
    ring_beat_t beat;
    id = ring_packets_sent;
    ring_packets_sent++;
    resets = ring_resets;
    for (int n = 0; n < 3; n++) begin
      beat.data = (n == 0) ? header : (n == 1) ? address : data;
      beat.gap = (ring_max_gap > 0) ? rng.range(0, ring_max_gap) : 0;
      beat.tag = 4 * id + n;
      ring_queue.push_back(beat);
    end
    start = ring_cycle;
    result = 8'h00;
    while (ring_packets_back <= id) begin
      @(negedge ring_drive_clk);
      #1;
      if (ring_resets != resets)
        return;
      if (ring_cycle - start > 100) begin
        fail($sformatf("ring packet %0d never returned", id));
        return;
      end
    end
    result = ring_results[id];
    ring_results.delete(id);
  endtask

  task automatic ring_write(int address, bit [7:0] data);
    bit [7:0] result;
    ring_packet({2'b00, 2'(rng.next()), RING_ID}, 8'(address), data, result);
  endtask

  task automatic ring_read(int address, output bit [7:0] data);
    ring_packet({2'b10, 2'(rng.next()), RING_ID}, 8'(address), 8'(rng.next()), data);
  endtask

  // Write the whole set, commit it and wait for the core
  task automatic commit(ofe_config_t cfg);
    for (int address = 0; address < 6; address++)
      ring_write(address, config_register(cfg, address));
    ring_write(6, 8'h01);
    wait_acknowledge(2'b01, "commit");
  endtask

  task automatic wait_acknowledge(bit [1:0] mask, string what);
    bit [7:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(6, value);
      if (value[7:2] != 6'h0)
        fail($sformatf("COMMIT reads %02x", value));
      if ((value[1:0] & mask) == 2'b00) begin
        if (mask[0])
          commit_unconfirmed = 1'b0;
        return;
      end
    end
    fail($sformatf("%s request never acknowledged", what));
  endtask

  task automatic clear_flags();
    ring_write(6, 8'h02);
    wait_acknowledge(2'b10, "clear");
  endtask

  // Read STATUS once the model's last change has had time to cross
  task automatic check_status(bit [7:0] mask, string where);
    bit [7:0] value;
    bit [7:0] expected;
    longint change;
    longint start;
    start = cycle;
    for (int attempt = 0; attempt < 6; attempt++) begin
      while (cycle - model.status_change_cycle < longint'(STATUS_SETTLE_CYCLES)) begin
        @(posedge clk);
        if (cycle - start > 40000) begin
          fail($sformatf("%s: status never settles", where));
          return;
        end
      end
      change = model.status_change_cycle;
      ring_read(7, value);
      if (model.status_change_cycle == change) begin
        expected = model.status();
        if (((value ^ expected) & mask) != 8'h00)
          fail($sformatf("%s: STATUS %02x, expected %02x under mask %02x", where, value, expected, mask));
        else
          $display("  STATUS %02x %s", value, where);
        return;
      end
    end
    fail($sformatf("%s: status kept changing", where));
  endtask

  // Read a register and compare it
  task automatic expect_register(int address, bit [7:0] expected, string where);
    bit [7:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02x reads %02x, expected %02x", where, address, value, expected));
  endtask

  // Resets, asserted and released a quarter period after a rising edge

  task automatic pulse_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Assert the core reset now for exactly the minimum length, at any phase of clk
  task automatic hold_core_reset();
    realtime since_rise;

    // Step off a rising edge of clk, where a beat would be taken and reset at once
    since_rise = $realtime - clk_rise_time;
    if (since_rise < 0.05 || since_rise > period_ns - 0.05)
      #0.1;
    rst_n = 1'b0;
    #(core_reset_cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_drive_clk);
    #((test_mode ? period_ns : RING_PERIOD_NS) / 4.0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_drive_clk);
    #((test_mode ? period_ns : RING_PERIOD_NS) / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // Assert both resets together, release each after its own minimum
  task automatic pulse_both_resets();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    started = 1'b1;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_drive_clk);
  endtask

  function automatic bit streams_empty();
    return pix_queue.size() == 0 && win_queue.size() == 0 && !pix_tvalid && !win_tvalid;
  endfunction

  task automatic wait_streams_empty(int limit, string what);
    longint start;
    start = cycle;
    while (!streams_empty()) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d raster and %0d window beats not taken in %0d cycles", what, pix_queue.size(),
                       win_queue.size(), limit));
        return;
      end
    end
    $display("[%0d] %s taken after %0d cycles", cycle, what, cycle - start);
  endtask

  task automatic wait_idle(string what, int limit = 40000);
    longint start;
    start = cycle;
    while (!(streams_empty() && model.idle())) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: not finished after %0d cycles (raster %0d, windows %0d, vectors due %0d)", what,
                       limit, pix_queue.size(), win_queue.size(), model.expected.size()));
        finish_run();
      end
    end
    $display("[%0d] %s done, %0d vectors so far", cycle, what, model.vectors_checked);
  endtask

  task automatic wait_level_started(int count, int limit = 20000);
    longint start;
    start = cycle;
    while (model.levels_started < count) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("level %0d never started", count));
        finish_run();
      end
    end
  endtask

  // Wait until the window source is inside window index or later, away from its ends
  task automatic wait_mid_window(int index);
    longint start;
    start = cycle;
    while (model.window_wait_first || model.window_index < index || model.window_beat < 4 ||
           model.window_beat > 24) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("window %0d never reached", index));
        finish_run();
      end
    end
  endtask

  // Wait until beat b of window index of the running level has been accepted at win_
  task automatic wait_window_beat(int index, int beat);
    longint start;
    start = cycle;
    while (model.window_wait_first || model.window_level_id != model.level_id ||
           WINDOW_BEATS * model.window_index + model.window_beat <= WINDOW_BEATS * index + beat) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("beat %0d of window %0d never accepted", beat, index));
        finish_run();
      end
    end
  endtask

  // Check that no level starts for a while
  task automatic expect_no_start(int cycles, string where);
    int levels_before;
    levels_before = model.levels_started;
    wait_cycles(cycles);
    if (model.levels_started != levels_before)
      fail($sformatf("%s: a level started without a new commit", where));
  endtask

  // Stream sources

  task automatic queue_raster(ofe_config_t cfg, ofe_image current);
    pix_beat_t beat;
    bit [31:0] data;
    for (int line = 0; line < cfg.lines; line++)
      for (int t = 0; t < 2 * cfg.width; t++) begin
        for (int n = 0; n < 4; n++)
          data[8 * n +: 8] = current.get(4 * t + n, line);
        beat.data = data;
        beat.last = (t == 2 * cfg.width - 1);
        beat.user = (line == 0 && t == 0);
        pix_queue.push_back(beat);
      end
  endtask

  task automatic queue_window(window_t window, bit first);
    win_beat_t beat;
    int word;
    for (int b = 0; b < WINDOW_BEATS; b++) begin
      for (int lane = 0; lane < 4; lane++) begin
        word = 4 * b + lane;
        if (word < WINDOW_WORDS)
          beat.data[64 * lane +: 64] = window[8 * (WINDOW_COLUMNS * (word / 5) + 8 * (word % 5)) +: 64];
        else
          beat.data[64 * lane +: 64] = {rng.next(), rng.next()};
      end
      beat.last = (b == WINDOW_BEATS - 1);
      beat.user = first && (b == 0);
      win_queue.push_back(beat);
    end
  endtask

  task automatic queue_frame_windows(ofe_config_t cfg, ofe_image reference);
    int column;
    int band;
    for (int j = 0; j < level_tiles(cfg); j++) begin
      column = j % cfg.width;
      band = j / cfg.width;
      queue_window(frame_window(reference, 8 * column + cfg.bias_x - 16, 8 * band + cfg.bias_y - 8), j == 0);
    end
  endtask

  task automatic queue_level(ofe_config_t cfg, ofe_image current, ofe_image reference);
    queue_raster(cfg, current);
    queue_frame_windows(cfg, reference);
  endtask

  // Make the reference and current frame of a level, with the motion given around its bias
  task automatic make_frames(ofe_config_t cfg, ofe_texture texture, real scale, real shift_x, real shift_y,
                             real wobble, output ofe_image current, output ofe_image reference);
    reference = render(texture, 8 * cfg.width, cfg.lines, scale, 0.0, 0.0, 0.0, 0, rng);
    current = render(texture, 8 * cfg.width, cfg.lines, scale, shift_x + cfg.bias_x, shift_y + cfg.bias_y,
                     wobble, 2, rng);
  endtask

  task automatic run_level(ofe_config_t cfg, ofe_texture texture, real shift_x, real shift_y);
    ofe_image current;
    ofe_image reference;
    make_frames(cfg, texture, 1.0, shift_x, shift_y, 2.0, current, reference);
    queue_level(cfg, current, reference);
  endtask

  // Reset both domains at the start of a run
  task automatic start_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;
    wait_cycles(core_reset_cycles);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
  endtask

  // Tests

  // Three full-width bands with both streams at full rate
  task automatic test_workload();
    ofe_config_t cfg;
    ofe_texture texture;
    real interval;
    watchdog_cycles = 120000;
    start_run();
    texture = new(rng, 6.0, 48.0);
    cfg = make_config(240, 24, 0, 0);
    commit(cfg);
    $display("[%0d] workload: %s", cycle, config_text(cfg));
    run_level(cfg, texture, 3.25, -1.5);
    wait_idle("workload level", 100000);
    interval = real'(model.final_vector_cycle - model.first_vector_cycle) / real'(model.vectors_checked - 1);
    $display("FIGURE tile_interval_cycles %0.2f", interval);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("tile interval %0.2f cycles exceeds %0.0f", interval, INTERVAL_LIMIT));
    $display("  largest interval from band 1 on %0d cycles, at a band boundary %0d", model.band_interval_max,
             model.boundary_interval_max);
    if (model.band_interval_max > INTERVAL_LIMIT || model.boundary_interval_max == 0)
      fail($sformatf("an interval of %0d cycles from band 1 on", model.band_interval_max));
    if (model.vectors_checked != level_tiles(cfg))
      fail($sformatf("%0d vectors for %0d tiles", model.vectors_checked, level_tiles(cfg)));
    check_status(8'hFF, "after the workload");
  endtask

  // Window source valid from every level start
  task automatic test_level_start();
    ofe_config_t first;
    ofe_config_t second;
    ofe_texture texture;
    start_run();
    texture = new(rng, 6.0, 40.0);
    first = make_config(32, 16, 2, -1);
    second = make_config(16, 8, -3, 2, 1'b1);
    commit(first);
    run_level(first, texture, 5.5, 2.25);
    run_level(second, texture, -7.0, -3.5);
    wait_level_started(1);
    commit(second);
    wait_idle("two levels with windows waiting", 20000);
    if (model.windows_timed < 8)
      fail($sformatf("only %0d windows reached an idle partition without gaps", model.windows_timed));
    check_status(8'hFF, "after both levels");
  endtask

  // Two frames of level 0 and level 1, level 1 with a partial band
  task automatic test_frames();
    ofe_config_t level0;
    ofe_config_t level1;
    ofe_texture texture;
    ofe_image current;
    ofe_image reference;
    int errors;
    int first_tile_after;

    // replay the in-place band addressing over whole levels
    errors = check_band_addressing(240, 1080, first_tile_after);
    $display("  addressing W=240: %0d faults, tile 0 of band b+1 complete after tile %0d of band b", errors,
             first_tile_after);
    if (errors != 0 || first_tile_after != 210)
      fail("band addressing fails at W = 240");
    errors = check_band_addressing(120, 540, first_tile_after);
    $display("  addressing W=120: %0d faults, tile 0 of band b+1 complete after tile %0d of band b", errors,
             first_tile_after);
    if (errors != 0 || first_tile_after != 105)
      fail("band addressing fails at W = 120");

    start_run();
    texture = new(rng, 8.0, 48.0);
    level0 = make_config(16, 40, -2, 1, 1'b0);
    level1 = make_config(8, 20, -1, 0, 1'b1);
    commit(level0);
    for (int frame = 0; frame < 2; frame++) begin
      // level 0 at full scale
      reference = render(texture, 128, 40, 1.0, 3.0 * frame, 1.5 * frame, 0.0, 0, rng);
      current = render(texture, 128, 40, 1.0, 3.0 * (frame + 1), 1.5 * (frame + 1), 1.5, 2, rng);
      queue_level(level0, current, reference);

      // level 1 at half scale, queued at once and committed while level 0 runs
      reference = render(texture, 64, 20, 2.0, 1.5 * frame, 0.75 * frame, 0.0, 0, rng);
      current = render(texture, 64, 20, 2.0, 1.5 * (frame + 1), 0.75 * (frame + 1), 0.75, 2, rng);
      queue_level(level1, current, reference);
      wait_level_started(2 * frame + 1);
      commit(level1);
      wait_level_started(2 * frame + 2);
      if (frame == 0) begin
        level0.bias_x = 1;
        commit(level0);
      end
    end
    wait_idle("two frames", 40000);
    check_status(8'hFF, "after two frames");
  endtask

  // Random gaps on both streams and on the ring
  task automatic test_stalls();
    ofe_config_t cfg;
    ofe_texture texture;
    ofe_image current;
    ofe_image reference;
    start_run();
    texture = new(rng, 6.0, 40.0);
    ring_max_gap = 3;
    for (int level = 0; level < 3; level++) begin
      cfg = make_config(rng.range(4, 20), rng.range(8, 30), rng.range(-20, 20), rng.range(-10, 10), 1'(level % 2),
                        rng.chance(80));
      pix_stall_percent = rng.range(5, 70);
      win_stall_percent = rng.range(5, 70);
      commit(cfg);
      $display("[%0d] stalls: level %0d %s, raster gaps %0d%%, window gaps %0d%%", cycle, level,
               config_text(cfg), pix_stall_percent, win_stall_percent);
      make_frames(cfg, texture, 1.0, real'(rng.range(-40, 40)) / 4.0, real'(rng.range(-20, 20)) / 4.0, 2.0,
                  current, reference);
      queue_level(cfg, current, reference);
      wait_level_started(level + 1);
      check_status(STATUS_FLAGS | STATUS_CORE_READY, "while the level runs");
    end
    cfg = make_config(4, rng.range(256, 270), rng.range(-8, 8), rng.range(-4, 4));
    commit(cfg);
    $display("[%0d] stalls: tall level %s", cycle, config_text(cfg));
    make_frames(cfg, texture, 1.0, 1.0, -1.0, 2.0, current, reference);
    queue_level(cfg, current, reference);
    wait_idle("stalled levels", 60000);
    check_status(8'hFF, "after the stalled levels");
  endtask

  // Resets of each domain, alone and together
  task automatic test_resets();
    ofe_config_t cfg;
    ofe_config_t kept;
    ofe_texture texture;
    ofe_image current;
    ofe_image reference;
    bit [7:0] value;
    int commits_before;
    watchdog_cycles = 90000;
    texture = new(rng, 6.0, 40.0);

    // reset both domains at minimum length from power-up
    $display("[%0d] resets: both at minimum length from power-up", cycle);
    cfg = make_config(4, 8);
    make_frames(cfg, texture, 1.0, 0.0, 0.0, 0.0, current, reference);
    queue_frame_windows(cfg, reference);
    for (int n = 0; n < 5; n++)
      void'(win_queue.pop_front());
    queue_raster(cfg, current);
    for (int n = 0; n < 3; n++)
      void'(pix_queue.pop_front());
    pulse_both_resets();

    // access the ring in the first cycle after its release
    wait_ring_cycles(2);
    expect_register(1, 8'd240, "first access after power-up");
    wait_streams_empty(2000, "stale beats after power-up");
    check_status(8'hFF, "after power-up");
    clear_flags();
    check_status(8'hFF, "after clearing the flags");

    // discard stale raster beats, then stale window beats
    for (int stream = 0; stream < 2; stream++) begin
      if (stream == 0) begin
        queue_raster(cfg, current);
        void'(pix_queue.pop_front());
      end else begin
        queue_frame_windows(cfg, reference);
        void'(win_queue.pop_front());
      end
      wait_streams_empty(2000, "stale beats alone");
      check_status(8'hFF, (stream == 0) ? "after stale raster beats" : "after stale window beats");
      clear_flags();
    end

    // reset the core in mid-window, then run a level on the resent set
    $display("[%0d] resets: core reset in mid-window", cycle);
    kept = make_config(8, 24, 5, -3, 1'b1);
    commit(kept);
    run_level(kept, texture, 4.0, 2.0);
    wait_mid_window(rng.range(3, 12));
    pulse_core_reset();
    run_level(kept, texture, -5.0, 1.0);
    wait_idle("level after the core reset");
    check_status(8'hFF, "after the core reset");
    clear_flags();

    // hold the next level until its commit
    cfg = make_config(4, 16, -2, 3);
    run_level(cfg, texture, 1.0, -1.0);
    expect_no_start(1200, "after the resent set was used");
    check_status(8'hFF, "with a level waiting for its set");
    commit(cfg);
    wait_idle("level after its commit");

    // reset the ring in mid-level while the level carries on
    $display("[%0d] resets: ring reset in mid-level", cycle);
    cfg = make_config(8, 16, -6, 2);
    commit(cfg);
    run_level(cfg, texture, 2.5, 0.0);
    wait_mid_window(rng.range(2, 8));
    pulse_ring_reset(2);
    wait_ring_cycles(2);
    expect_register(1, 8'd240, "first access after the ring reset");
    wait_idle("level across the ring reset");
    for (int address = 0; address < 6; address++)
      expect_register(address, config_register(reset_config(), address), "after the ring reset");
    check_status(8'hFF, "after the ring reset");

    // reset both domains in mid-level, leaving nothing to resend
    $display("[%0d] resets: both together in mid-level", cycle);
    cfg = make_config(8, 16, 3, 1, 1'b1);
    commit(cfg);
    run_level(cfg, texture, -2.0, 3.0);
    wait_mid_window(rng.range(2, 8));
    wait_cycles(rng.range(0, 7));
    pulse_both_resets();
    wait_ring_cycles(2);
    cfg = make_config(4, 8, 0, -4);
    run_level(cfg, texture, 0.5, 0.5);
    expect_no_start(1500, "after both resets");
    check_status(8'hFF, "after both resets");
    commit(cfg);
    wait_idle("level after both resets");
    clear_flags();

    // commit while the core is held in reset
    $display("[%0d] resets: commit during a long core reset", cycle);
    cfg = make_config(4, 16, 7, -7);
    for (int address = 0; address < 6; address++)
      ring_write(address, config_register(cfg, address));
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_write(6, 8'h01);
    wait_ring_cycles(10);
    ring_read(6, value);
    if (value != 8'h01)
      fail($sformatf("COMMIT reads %02x while the core is in reset, expected 01", value));
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_acknowledge(2'b01, "commit after the core reset");
    run_level(cfg, texture, 1.0, 1.0);
    wait_idle("level committed during the core reset");

    // reset the core in each cycle of a transfer
    $display("[%0d] resets: core reset at each cycle of a transfer", cycle);
    for (int offset = 0; offset < 64; offset++) begin
      commits_before = commits_executed;
      fork
        ring_write(6, 8'h01);
        begin
          wait (commits_executed != commits_before);
          repeat (offset) @(posedge clk);
          pulse_core_reset();
        end
      join
      wait_acknowledge(2'b01, $sformatf("commit with a core reset %0d cycles in", offset));
      check_status(STATUS_SET_PENDING | STATUS_CORE_READY | STATUS_BUSY, $sformatf("core reset at %0d", offset));
    end
    run_level(cfg, texture, -1.0, 2.0);
    wait_idle("level after the transfer sweep");

    // reset the ring in each cycle of a transfer
    $display("[%0d] resets: ring reset at each cycle of a transfer", cycle);
    for (int offset = 0; offset < 12; offset++) begin
      cfg = make_config(4, 8 + 8 * (offset % 2), offset - 6, 2 - offset % 5);
      for (int address = 0; address < 6; address++)
        if (ring.registers[address] != config_register(cfg, address))
          ring_write(address, config_register(cfg, address));
      commits_before = commits_executed;
      fork
        ring_write(6, 8'h01);
        begin
          wait (commits_executed != commits_before);
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset(2);
        end
      join
      wait_ring_cycles(2);
      commit(cfg);
      check_status(STATUS_SET_PENDING | STATUS_CORE_READY | STATUS_BUSY, $sformatf("ring reset at %0d", offset));
    end
    run_level(cfg, texture, 2.0, -2.0);
    wait_idle("level after the ring reset sweep");

    // pass both resets through in test mode, with the ring on clk
    $display("[%0d] resets: test mode", cycle);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(2);
    test_mode = 1'b1;
    wait_cycles(4);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_register(1, 8'd240, "test mode");
    ring_write(4, 8'h15);
    expect_register(4, 8'h15, "test mode");
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_ring_cycles(2);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_ring_cycles(3);
    expect_register(4, 8'h00, "after test mode");
    cfg = make_config(4, 8, 1, 1);
    commit(cfg);
    run_level(cfg, texture, 0.0, 0.0);
    wait_idle("level after test mode");
    check_status(8'hFF, "at the end");
  endtask

  // Core resets through the delivery of a window to its partition
  task automatic test_window_resets();
    ofe_config_t cfg;
    ofe_texture texture;
    int vectors_before;
    int vectors_between;
    int taken;

    // Reset once in each partition's window, from its first beat at win_ to its last beat still on the
    // way to the partition, so that the partition's staging is never at its start when the reset comes.
    int reset_window[6] = '{1, 8, 9, 10, 10, 11};
    int reset_beat[6] = '{5, 0, 2, 13, 28, 20};
    int reset_delay[6] = '{0, 0, 1, 0, 3, 2};

    start_run();
    texture = new(rng, 6.0, 40.0);
    cfg = make_config(4, 24, 3, -2);
    commit(cfg);
    vectors_before = 0;

    // reset the core at each point, with the next level queued behind the stale beats
    foreach (reset_window[n]) begin
      run_level(cfg, texture, real'(rng.range(-24, 24)) / 4.0, real'(rng.range(-12, 12)) / 4.0);
      wait_window_beat(reset_window[n], reset_beat[n]);
      wait_cycles(reset_delay[n]);
      taken = (model.window_index == reset_window[n]) ? model.window_beat : WINDOW_BEATS;
      vectors_between = model.vectors_checked - vectors_before;
      $display("[%0d] window resets: reset %0d after beat %0d of window %0d, partition %0d sent %0d beats, %0d vectors",
               cycle, n, taken - 1, reset_window[n], reset_window[n] % 4, WINDOW_BEATS * (reset_window[n] / 4) + taken,
               vectors_between);

      // require a vector of every partition since the previous reset
      if (n > 0 && vectors_between < 4)
        fail($sformatf("only %0d vectors between core resets %0d and %0d", vectors_between, n - 1, n));
      pulse_core_reset();
      vectors_before = model.vectors_checked;
    end

    // run a whole level on the resent set
    run_level(cfg, texture, 2.5, -1.25);
    wait_idle("level after the window resets", 20000);
    vectors_between = model.vectors_checked - vectors_before;
    if (vectors_between != level_tiles(cfg))
      fail($sformatf("%0d vectors after the last core reset, expected %0d", vectors_between, level_tiles(cfg)));
    check_status(8'hFF, "after the window resets");
  endtask

  // Levels queued at the raster source, counted by their pix_tuser beats
  function automatic int raster_levels_queued();
    int count;
    count = 0;
    foreach (pix_queue[n])
      if (pix_queue[n].user)
        count++;
    return count;
  endfunction

  // Keep three whole levels queued, so that one is left waiting after a reset has cut the next one short
  task automatic top_up_levels(ofe_config_t cfg, ofe_texture texture);
    while (raster_levels_queued() < 3)
      run_level(cfg, texture, real'(rng.range(-16, 16)) / 4.0, real'(rng.range(-8, 8)) / 4.0);
  endtask

  // Wait until a level started after levels_before is complete and the next pix_tuser beat is presented
  task automatic wait_level_waiting(int levels_before, string where);
    longint start;
    start = cycle;
    while (!(model.levels_started > levels_before && model.tile_count > 0 &&
             model.level_vectors == model.tile_count && model.idle() && rst_n && core_hold == 0 &&
             pix_queue.size() > 0 && pix_queue[0].user && pix_tvalid)) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: no complete level with the next pix_tuser beat waiting after 8000 cycles", where));
        finish_run();
      end
    end
  endtask

  // Check that the set runs one whole level after the last reset and that nothing is left to start another
  task automatic finish_placement(int levels_before, int cut_before, string where);
    longint start;
    int levels;

    // read STATUS while the level after the reset runs
    start = cycle;
    while (!(model.busy() && model.levels_started > levels_before && model.level_start_cycle > core_reset_cycle)) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: no level started after the reset", where));
        finish_run();
      end
    end
    check_status(8'hFF, {where, ", level running"});

    // read it again with the next pix_tuser beat waiting
    wait_level_waiting(levels_before, where);
    check_status(8'hFF, where);
    expect_no_start(NO_START_CYCLES, where);

    // count one start, and one more for a level that the reset cut short
    levels = model.levels_started - levels_before;
    $display("[%0d] %s: %0d levels started, %0d cut short, %0d vectors so far", cycle, where, levels,
             levels_cut - cut_before, model.vectors_checked);
    if (levels != 1 + levels_cut - cut_before)
      fail($sformatf("%s: %0d levels started, expected %0d", where, levels, 1 + levels_cut - cut_before));
  endtask

  // Core resets at each eighth of a ring cycle of a transfer and of a resend, with the next level waiting
  task automatic test_reset_transfer();
    ofe_config_t cfg;
    ofe_texture texture;
    real phase_ns;
    real offset_ns;
    int levels_before;
    int cut_before;
    int commits_before;
    string where;
    watchdog_cycles = 400000;
    start_run();
    texture = new(rng, 6.0, 40.0);

    // Start 0.1 ns after a ring edge, the worst case, because the ring can then still act on the acknowledge
    // from before the reset almost two ring cycles later. Each further seed shifts the placements by a quarter
    // of an eighth.
    phase_ns = 0.1 + RING_PERIOD_NS / 32.0 * real'((seed + 3) % 4);

    // run a first level and leave the next pix_tuser beat waiting
    cfg = make_config(4, 8, 2, -1);
    commit(cfg);
    top_up_levels(cfg, texture);
    wait_level_waiting(0, "first level");
    check_status(8'hFF, "with the next level waiting");

    // reset the core from the ring edge at which the node takes byte 2 of the COMMIT write
    $display("[%0d] reset transfer: %0d placements after COMMIT, core reset %0d cycles, phase %0.3f ns", cycle,
             TRANSFER_PLACEMENTS, core_reset_cycles, phase_ns);
    for (int placement = 0; placement < TRANSFER_PLACEMENTS; placement++) begin

      // write the next set while the pix_tuser beat waits
      cfg = make_config(4, 8, placement % 9 - 4, placement % 5 - 2, 1'(placement), 1'(placement % 3 != 2));
      top_up_levels(cfg, texture);
      for (int address = 0; address < 6; address++)
        if (ring.registers[address] != config_register(cfg, address))
          ring_write(address, config_register(cfg, address));
      wait_level_waiting(model.levels_started - 1, "before the commit");

      // commit it and reset the core at the placement
      wait_cycles(rng.range(0, 7));
      offset_ns = real'(placement) * RING_PERIOD_NS / 8.0 + phase_ns;
      where = $sformatf("transfer placement %0d, core reset %0.3f ns after COMMIT", placement, offset_ns);
      levels_before = model.levels_started;
      cut_before = levels_cut;
      commits_before = commits_executed;
      fork
        ring_write(6, 8'h01);
        begin
          wait (commits_executed != commits_before);
          @(posedge ring_clk);
          #(offset_ns);
          hold_core_reset();
        end
      join
      wait_acknowledge(2'b01, where);
      finish_placement(levels_before, cut_before, where);
    end

    // reset the core again from the ring edge after a first reset, while the ring resends the set
    $display("[%0d] reset transfer: %0d placements in a resend, core reset %0d cycles, phase %0.3f ns", cycle,
             RESEND_PLACEMENTS, core_reset_cycles, phase_ns);
    for (int placement = 0; placement < RESEND_PLACEMENTS; placement++) begin

      // wait for the pix_tuser beat with the last set taken
      top_up_levels(ring.last_committed, texture);
      wait_level_waiting(model.levels_started - 1, "before the first reset");

      // reset once to start a resend, then again at the placement
      wait_cycles(rng.range(0, 7));
      offset_ns = real'(placement) * RING_PERIOD_NS / 8.0 + phase_ns;
      where = $sformatf("resend placement %0d, second core reset %0.3f ns after the ring edge that follows the first",
                        placement, offset_ns);
      levels_before = model.levels_started;
      cut_before = levels_cut;
      pulse_core_reset();
      @(posedge ring_clk);
      #(offset_ns);
      hold_core_reset();
      finish_placement(levels_before, cut_before, where);
    end
    check_status(8'hFF, "at the end");
  endtask

  // Register access, set changes between levels and the ring itself
  task automatic test_config();
    ofe_config_t cfg;
    ofe_config_t next;
    ofe_texture texture;
    bit [7:0] value;
    bit [7:0] header;
    start_run();
    texture = new(rng, 6.0, 40.0);
    ring_max_gap = 2;

    // read reset values, unknown addresses and STATUS
    $display("[%0d] config: register reads", cycle);
    for (int address = 0; address < 6; address++)
      expect_register(address, config_register(reset_config(), address), "after reset");
    expect_register(6, 8'h00, "after reset");
    expect_register(7, 8'h00, "after reset");
    for (int n = 0; n < 4; n++) begin
      value = (n == 0) ? 8'h08 : (n == 1) ? 8'h3C : (n == 2) ? 8'h80 : 8'hFF;
      ring_write(int'(value), 8'(rng.next()));
      expect_register(int'(value), 8'h00, "unknown address");
    end
    ring_write(7, 8'hFF);
    for (int address = 0; address < 6; address++)
      expect_register(address, config_register(reset_config(), address), "after writes elsewhere");
    expect_register(7, 8'h00, "after a write to STATUS");

    // pass packets for other nodes and done packets unchanged
    $display("[%0d] config: packets passing through", cycle);
    for (int id = 0; id < 16; id++) begin
      header = {1'(rng.next()), 1'b0, 2'(rng.next()), 4'(id)};
      if (id != int'(RING_ID))
        ring_packet(header, 8'(rng.range(0, 7)), 8'(rng.next()), value);
    end
    ring_packet({2'b01, 2'b10, RING_ID}, 8'h01, 8'h55, value);
    ring_packet({2'b11, 2'b01, RING_ID}, 8'h01, 8'hA7, value);
    if (value != 8'hA7)
      fail("a done read packet had its data replaced");
    expect_register(1, 8'd240, "after done packets");

    // write and read back every register
    $display("[%0d] config: register writes", cycle);
    for (int n = 0; n < 8; n++) begin
      ring_write(0, 8'(rng.next()));
      ring_write(1, 8'(rng.range(4, 255)));
      ring_write(2, 8'(rng.next()));
      ring_write(3, 8'(rng.next()));
      ring_write(4, 8'(rng.next()));
      ring_write(5, 8'(rng.next()));
      for (int address = 0; address < 6; address++)
        expect_register(address, ring.registers[address], "read back");
    end
    ring_write(6, 8'h00);
    expect_register(6, 8'h00, "after an empty COMMIT write");
    check_status(8'hFF, "before any commit");

    // hold the level back with RUN = 0
    $display("[%0d] config: RUN = 0", cycle);
    cfg = make_config(8, 16, 0, 0, 1'b0, 1'b1, 1'b0);
    commit(cfg);
    cfg.run = 1'b1;
    run_level(cfg, texture, 2.0, 1.0);
    expect_no_start(1000, "set with RUN = 0");
    check_status(8'hFF, "with RUN = 0 pending");
    pix_limit = pix_accepted_total + 16 * 10;
    commit(cfg);
    wait_level_started(1);

    // read BUSY with the raster held in mid-level
    wait_cycles(600);
    check_status(8'hFF, "raster held in mid-level");

    // hold the next level while only WIDTH is written
    $display("[%0d] config: half-written set", cycle);
    ring_write(1, 8'd4);
    next = make_config(4, 24, 3, -2);
    run_level(next, texture, -3.0, 2.0);
    pix_limit = -1;
    while (!(model.level_vectors_done && model.levels_started == 1 && !model.lines_active))
      wait_cycles(1);
    expect_no_start(1000, "half-written set");
    check_status(8'hFF, "with only WIDTH written");
    commit(next);
    wait_idle("level after the whole set", 20000);

    // keep each level's bias across a level boundary
    $display("[%0d] config: bias change at a level boundary", cycle);
    cfg = make_config(8, 16, 8, 0);
    next = make_config(4, 8, 0, 0, 1'b1);
    commit(cfg);
    run_level(cfg, texture, 6.0, -2.0);
    run_level(next, texture, -4.0, 1.0);
    wait_level_started(3);
    commit(next);
    wait_idle("levels with their own biases", 20000);
    check_status(8'hFF, "after the level-1 level");

    // replace a pending set that no level has taken
    $display("[%0d] config: pending set replaced", cycle);
    cfg = make_config(4, 8, 5, 0);
    commit(cfg);
    cfg.bias_x = -5;
    commit(cfg);
    run_level(cfg, texture, 2.0, 1.0);
    wait_idle("level with the later set");

    // write a register during a transfer
    $display("[%0d] config: write during a transfer", cycle);
    cfg = make_config(4, 8, -9, 4, 1'b0, 1'b0);
    for (int address = 0; address < 6; address++)
      ring_write(address, config_register(cfg, address));
    ring_write(6, 8'h01);
    ring_write(4, config_register(make_config(4, 8, 12, 0), 4));
    wait_acknowledge(2'b01, "commit");
    run_level(cfg, texture, 1.0, 0.0);
    wait_idle("level with the snapshot");

    // queue a second commit behind the first, then commit and clear together
    $display("[%0d] config: back-to-back requests", cycle);
    cfg.bias_x = 12;
    ring_write(6, 8'h01);
    ring_write(6, 8'h03);
    wait_acknowledge(2'b11, "back-to-back");
    check_status(8'hFF, "after back-to-back requests");
    run_level(cfg, texture, -1.0, 2.0);
    wait_idle("level after back-to-back requests");
    check_status(8'hFF, "at the end");
  endtask

  // Framing faults on both streams, with counting carrying on
  task automatic test_malformed();
    ofe_config_t cfg;
    ofe_texture texture;
    ofe_image current;
    ofe_image reference;
    int base;
    bit [7:0] flag;
    string name;
    start_run();
    texture = new(rng, 6.0, 40.0);
    for (int fault = 0; fault < 9; fault++) begin
      cfg = make_config(4, (fault == 8) ? 19 : 16, 1, -1);
      commit(cfg);
      make_frames(cfg, texture, 1.0, 1.5, 0.5, 1.0, current, reference);
      base = win_queue.size();
      queue_frame_windows(cfg, reference);
      flag = STATUS_WIN_FRAME_ERR;
      case (fault)
        0: begin
          name = "win_tlast early";
          win_queue[base + 2 * WINDOW_BEATS + 10].last = 1'b1;
          win_queue[base + 2 * WINDOW_BEATS + 28].last = 1'b0;
        end
        1: begin
          name = "win_tlast missing";
          win_queue[base + 3 * WINDOW_BEATS + 28].last = 1'b0;
        end
        2: begin
          name = "win_tlast late";
          win_queue[base + 4 * WINDOW_BEATS + 28].last = 1'b0;
          win_queue[base + 5 * WINDOW_BEATS].last = 1'b1;
        end
        3: begin
          name = "win_tuser on a later window";
          win_queue[base + 5 * WINDOW_BEATS].user = 1'b1;
        end
        4: begin
          name = "win_tuser inside window 0";
          win_queue[base + 3].user = 1'b1;
        end
        default: ;
      endcase
      base = pix_queue.size();
      queue_raster(cfg, current);
      case (fault)
        5: begin
          name = "pix_tlast inside a line";
          pix_queue[base + 2 * 8 + 3].last = 1'b1;
          flag = STATUS_PIX_FRAME_ERR;
        end
        6: begin
          name = "pix_tlast missing";
          pix_queue[base + 5 * 8 + 7].last = 1'b0;
          flag = STATUS_PIX_FRAME_ERR;
        end
        7: begin
          name = "pix_tuser inside the level";
          pix_queue[base + 4 * 8].user = 1'b1;
          flag = STATUS_PIX_FRAME_ERR;
        end
        8: begin
          name = "pix_tlast early in a tail line";
          pix_queue[base + 17 * 8 + 2].last = 1'b1;
          flag = STATUS_PIX_FRAME_ERR;
        end
        default: ;
      endcase
      $display("[%0d] malformed: %s", cycle, name);
      wait_idle(name);
      if ((model.status() & STATUS_FLAGS) != flag)
        fail($sformatf("%s: the model flags %02x", name, model.status()));
      check_status(8'hFF, name);
      clear_flags();
      check_status(8'hFF, "after clearing");
    end
  endtask

  // Window patterns for the search edges, ties, flat surfaces and the fraction
  task automatic test_edges();
    ofe_config_t cfg;
    ofe_texture texture;
    ofe_image current;
    ofe_image reference;
    window_t windows[$];
    int h_low;
    int h_high;
    int column;
    int band;
    int fit_left[5] = '{1, 1, 4, 3, 10};
    watchdog_cycles = 60000;
    start_run();
    h_low = 16 - sad_cols;
    h_high = 15 + sad_cols;

    // place the minimum on every border, repeat it and flatten the surface
    $display("[%0d] edges: borders, ties and flat surfaces", cycle);
    texture = new(rng, 3.0, 12.0);
    cfg = make_config(4, 32, 0, 0);
    current = render(texture, 32, 32, 1.0, 0.0, 0.0, 0.0, 3, rng);
    current.set_tile(0, 3, flat_tile(100));
    current.set_tile(1, 3, flat_tile(255));
    current.set_tile(2, 3, flat_tile(50));
    for (int j = 0; j < 16; j++) begin
      column = j % 4;
      band = j / 4;
      case (j)
        0: windows.push_back(embedded_window(current.tile(column, band), h_low, 7, rng));
        1: windows.push_back(embedded_window(current.tile(column, band), h_high, 7, rng));
        2: windows.push_back(embedded_window(current.tile(column, band), 16, 0, rng));
        3: windows.push_back(embedded_window(current.tile(column, band), 16, 15, rng));
        4: windows.push_back(embedded_window(current.tile(column, band), h_low, 0, rng));
        5: windows.push_back(embedded_window(current.tile(column, band), h_high, 15, rng));
        6: windows.push_back(embedded_window(current.tile(column, band), h_low, 15, rng));
        7: windows.push_back(embedded_window(current.tile(column, band), h_high, 0, rng));
        8: windows.push_back(embedded_window(current.tile(column, band), h_low + 1, 1, rng));
        9: windows.push_back(embedded_window(current.tile(column, band), h_high - 1, 14, rng));
        10: windows.push_back(periodic_window(current.tile(column, band), 3, 5));
        11: windows.push_back(periodic_window(current.tile(column, band), 6, 2));
        12: windows.push_back(flat_window(100));
        13: windows.push_back(flat_window(0));
        14: windows.push_back(flat_window(60));
        default: windows.push_back(noise_window(rng));
      endcase
    end
    commit(cfg);
    queue_raster(cfg, current);
    foreach (windows[j])
      queue_window(windows[j], j == 0);
    wait_idle("border patterns");

    // fit fractions of -2 to 2 on both axes, then with the fit disabled
    $display("[%0d] edges: subpixel fit", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      cfg = (pass == 0) ? make_config(8, 32, 0, 0) : make_config(4, 16, 0, 0, 1'b0, 1'b0);
      current = new(8 * cfg.width, cfg.lines);
      windows.delete();
      for (int j = 0; j < level_tiles(cfg); j++) begin
        column = rng.range(0, 60);
        current.set_tile(j % cfg.width, j / cfg.width, flat_tile(column));
        windows.push_back(fit_window(column, rng.range(17 - sad_cols, 14 + sad_cols), rng.range(1, 14), fit_left[j % 5],
                                     fit_left[4 - j % 5], fit_left[(j / 5) % 5], fit_left[4 - (j / 5) % 5]));
      end
      commit(cfg);
      queue_raster(cfg, current);
      foreach (windows[j])
        queue_window(windows[j], j == 0);
      wait_idle((pass == 0) ? "subpixel fit" : "subpixel fit disabled");
    end

    // run the biases at their extremes
    $display("[%0d] edges: extreme biases", cycle);
    texture = new(rng, 6.0, 30.0);
    for (int corner = 0; corner < 4; corner++) begin
      cfg = make_config(4, 16, corner[0] ? 63 : -64, corner[1] ? 31 : -32, 1'(corner));
      make_frames(cfg, texture, 1.0, 2.0, -1.0, 1.0, current, reference);
      commit(cfg);
      queue_level(cfg, current, reference);
      wait_idle($sformatf("bias (%0d, %0d)", cfg.bias_x, cfg.bias_y));
    end
    check_status(8'hFF, "at the end");

    // check that every case was reached
    $display("  minimum at h=%0d %0d times, h=%0d %0d, v=0 %0d, v=15 %0d; ties %0d, flat %0d, largest cost %0d",
             h_low, model.edge_h_low, h_high, model.edge_h_high, model.edge_v_low, model.edge_v_high,
             model.tie_cases, model.flat_cases, model.largest_cost);
    $display("  qx -2..2: %0d %0d %0d %0d %0d, qy -2..2: %0d %0d %0d %0d %0d, fit disabled %0d",
             model.qx_seen[0], model.qx_seen[1], model.qx_seen[2], model.qx_seen[3], model.qx_seen[4],
             model.qy_seen[0], model.qy_seen[1], model.qy_seen[2], model.qy_seen[3], model.qy_seen[4],
             model.fraction_off_cases);
    if (model.edge_h_low == 0 || model.edge_h_high == 0 || model.edge_v_low == 0 || model.edge_v_high == 0)
      fail("a border of the search was never the minimum");
    if (model.tie_cases == 0 || model.flat_cases == 0 || model.largest_cost != 16320)
      fail("ties, flat surfaces or the largest cost were not reached");
    if (model.fraction_off_cases == 0)
      fail("no tile ran with the fit disabled");
    foreach (model.qx_seen[q])
      if (model.qx_seen[q] == 0 || model.qy_seen[q] == 0)
        fail($sformatf("fraction %0d not reached on both axes", q - 2));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sad_cols=%d", sad_cols));

    // Hold rst_n for two ring_clk cycles in whole cycles of clk, the stated minimum
    void'($value$plusargs("period_ns=%f", period_ns));
    core_reset_cycles = int'($ceil(2.0 * RING_PERIOD_NS / period_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    rng = new(longint'(seed));
    drive_rng = new(longint'(seed) + 64'd1000);
    model = new(sad_cols);
    ring = new();
    $display("ofe_tb: test %s, seed %0d, SAD_COLS %0d, core reset %0d cycles", test_name, seed, sad_cols,
             core_reset_cycles);

    // Run both clocks before the first reset. A reset held from time zero gives the synchronizers
    // no falling edge in a two-state simulator, so registers on gated clocks would miss it.
    repeat (3) @(posedge ring_clk);
    if (test_name != "resets") begin
      #(RING_PERIOD_NS / 4.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    case (test_name)
      "workload": test_workload();
      "level_start": test_level_start();
      "frames": test_frames();
      "stalls": test_stalls();
      "resets": test_resets();
      "window_resets": test_window_resets();
      "reset_transfer": test_reset_transfer();
      "config": test_config();
      "malformed": test_malformed();
      "edges": test_edges();
      default: begin
        started = 1'b1;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
