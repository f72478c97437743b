// Window and tile steering

module ofe_win_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         win_tvalid,
  output logic         win_tready,
  input  logic [255:0] win_tdata,
  input  logic         win_tlast,
  input  logic         win_tuser,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [63:0]  tile_data,
  input  logic         tile_last,
  input  logic         level_start,
  input  logic [15:0]  level_tiles,
  output logic [3:0]   pw_valid,
  output logic         pw_last_n,
  output logic         pw_last_s,
  output logic [255:0] pw_data_n,
  output logic [255:0] pw_data_s,
  output logic [3:0]   pt_valid,
  output logic         pt_last_n,
  output logic         pt_last_s,
  output logic [63:0]  pt_data_n,
  output logic [63:0]  pt_data_s,
  input  logic [3:0]   pw_credit,
  input  logic [3:0]   pw_open,
  input  logic [3:0]   pt_credit,
  output logic         win_frame_error,
  output logic         win_drop
);

  localparam logic [4:0] LAST_BEAT = 5'd28;

  // send tiles against buffer credits
  logic [1:0] tile_part;
  logic       in_tile;
  logic [1:0] tile_credit [4];
  logic [1:0] tile_credit_held [4];
  logic       tile_take;
  logic       tile_begin;
  logic       tile_done;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      tile_credit_held[part] = tile_credit[part] + {1'b0, pt_credit[part]};
    end
  end

  assign tile_ready = in_tile | (tile_credit_held[tile_part] != 2'd0);
  assign tile_take  = tile_valid & tile_ready;
  assign tile_begin = tile_take & !in_tile;
  assign tile_done  = tile_take & tile_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_part <= 2'd0;
      in_tile   <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        tile_credit[part] <= 2'd2;
      end
    end else begin
      if (level_start) begin
        tile_part <= 2'd0;
      end else begin
        tile_part <= tile_part + {1'b0, tile_done};
      end
      if (tile_take) begin
        in_tile <= !tile_last;
      end
      for (int part = 0; part < 4; part++) begin
        tile_credit[part] <= tile_credit_held[part] - {1'b0, tile_begin & (tile_part == 2'(part))};
      end
    end
  end

  // register tile rows per band
  logic tile_north_clk;
  logic tile_south_clk;

  ofe_clock_gate u_tile_north_gate (
    .clk         (clk),
    .enable      (tile_take & !tile_part[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_north_clk)
  );

  ofe_clock_gate u_tile_south_gate (
    .clk         (clk),
    .enable      (tile_take & tile_part[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_south_clk)
  );

  always_ff @(posedge tile_north_clk) begin
    pt_last_n <= tile_last;
    pt_data_n <= tile_data;
  end

  always_ff @(posedge tile_south_clk) begin
    pt_last_s <= tile_last;
    pt_data_s <= tile_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 4'b0000;
    end else begin
      for (int part = 0; part < 4; part++) begin
        pt_valid[part] <= tile_take & (tile_part == 2'(part));
      end
    end
  end

  // track the windows
  logic        hunt;
  logic        level_open;
  logic [4:0]  beat;
  logic [1:0]  window_part;
  logic [15:0] windows_left;
  logic [3:0]  tiles_ahead;
  logic [2:0]  window_credit [4];

  // Decodes of the counts are held in registers of their own, so that
  // win_tready's next value does not wait on comparators. Each flag equals
  // its decode at every cycle (checked below).
  logic        beat_first;
  logic        beat_penult;
  logic        beat_final;
  logic        windows_one;
  logic        tiles_some;
  logic [3:0]  credit_one;
  logic [3:0]  credit_two;
  logic [3:0]  credit_three;
  logic [3:0]  credit_full;

  // The west-edge input register may hold one beat until its credit comes.
  logic         in_valid;
  logic [1:0]   in_part;
  logic         in_last;
  logic         in_user_error;
  logic         in_tlast;
  logic [255:0] in_data;

  // classify the beat taken in this cycle
  logic       accept;
  logic       take_start;
  logic       take_drop;
  logic       take_run;
  logic       take_beat;
  logic [1:0] beat_part;
  logic       last_beat;
  logic       window_end;
  logic       level_end;
  logic       window_begin;

  assign accept       = win_tvalid & win_tready;
  assign take_start   = accept & hunt & win_tuser;
  assign take_drop    = accept & hunt & !win_tuser;
  assign take_run     = accept & !hunt;
  assign take_beat    = take_start | take_run;
  assign beat_part    = hunt ? 2'd0 : window_part;
  assign last_beat    = beat_final;
  assign window_end   = take_run & last_beat;
  assign level_end    = window_end & windows_one;
  assign window_begin = take_start | (take_run & beat_first);

  // send the held beat on when its partition has a staging credit
  logic       move;
  logic       hold_valid;
  logic [2:0] credit_held [4];
  logic [2:0] credit_after [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      credit_held[part] = window_credit[part] + {2'b00, pw_credit[part]};
    end
  end

  // judge the credits by their flags and the returned credit
  logic [3:0] held_one;
  logic [3:0] held_two;
  logic [3:0] held_three;
  logic [3:0] leaves;
  logic [3:0] after_one;
  logic [3:0] after_two;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      held_one[part]   = pw_credit[part] ? !credit_full[part] : credit_one[part];
      held_two[part]   = pw_credit[part] ? credit_one[part] & !credit_full[part] : credit_two[part];
      held_three[part] = pw_credit[part] ? credit_two[part] & !credit_full[part] : credit_three[part];
    end
  end

  assign move       = in_valid & held_one[in_part];
  assign hold_valid = in_valid & !move;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      leaves[part]       = move & (in_part == 2'(part));
      credit_after[part] = credit_held[part] - {2'b00, leaves[part]};
      after_one[part]    = leaves[part] ? held_two[part] : held_one[part];
      after_two[part]    = leaves[part] ? held_three[part] : held_two[part];
    end
  end

  // The register has room for a beat next cycle when it is empty or its beat
  // is sure to leave. A last beat is taken only when it will leave at once
  // and its partition is open, so that its search starts a fixed time later.
  logic [1:0] following_part;
  logic       following_window;
  logic       room_taken;
  logic       room_held;
  logic       last_ready_taken;
  logic       last_ready_held;
  logic       ready_same;
  logic       ready_following;
  logic       ready_started;
  logic       level_ready;
  logic       ready_peek;
  logic       next_ready;

  assign following_part   = window_part + 2'd1;
  assign following_window = !windows_one & tiles_some;
  assign room_taken       = after_one[beat_part];
  assign room_held        = !hold_valid | after_one[in_part];
  assign last_ready_taken = pw_open[window_part] & after_two[window_part];
  assign last_ready_held  = pw_open[window_part] & (hold_valid ? after_two[window_part] : after_one[window_part]);
  assign ready_same       = room_held & (!beat_first | tiles_some) & (!last_beat | last_ready_held);
  assign ready_following  = room_taken & (last_beat ? following_window : (!beat_penult | last_ready_taken));
  assign ready_started    = room_taken;

  // While hunting for a level that is not ready, win_tready rises only for
  // a beat already seen waiting, so that a win_tuser beat is never taken
  // early. Discarding then takes two cycles a beat.
  assign level_ready = level_open & tiles_some & room_held;
  assign ready_peek  = win_tvalid & (!win_tuser | level_ready);

  always_comb begin
    if (hunt) begin
      next_ready = accept ? (win_tuser ? ready_started : level_ready) : ready_peek;
    end else begin
      next_ready = accept ? ready_following : ready_same;
    end
  end

  // update the window state
  logic count_clk;

  ofe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take_start | window_end),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_left <= 16'd0;
      windows_one  <= 1'b0;
    end else if (take_start) begin
      windows_left <= level_tiles;
      windows_one  <= (level_tiles == 16'd1);
    end else begin
      windows_left <= windows_left - 16'd1;
      windows_one  <= (windows_left == 16'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt        <= 1'b1;
      level_open  <= 1'b0;
      beat        <= 5'd0;
      window_part <= 2'd0;
      tiles_ahead <= 4'd0;
      win_tready  <= 1'b0;
      beat_first  <= 1'b1;
      beat_penult <= 1'b0;
      beat_final  <= 1'b0;
      tiles_some  <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        window_credit[part] <= 3'd4;
        credit_one[part]    <= 1'b1;
        credit_two[part]    <= 1'b1;
        credit_three[part]  <= 1'b1;
        credit_full[part]   <= 1'b0;
      end
    end else begin
      hunt       <= hunt ? !take_start : level_end;
      level_open <= level_start | (level_open & !level_end);
      if (take_start) begin
        beat        <= 5'd1;
        beat_first  <= 1'b0;
        beat_penult <= 1'b0;
        beat_final  <= 1'b0;
        window_part <= 2'd0;
      end else if (take_run) begin
        beat        <= last_beat ? 5'd0 : beat + 5'd1;
        beat_first  <= last_beat | (beat == 5'd31);
        beat_penult <= !last_beat & (beat == LAST_BEAT - 5'd2);
        beat_final  <= !last_beat & beat_penult;
        window_part <= last_beat ? following_part : window_part;
      end
      if (level_start) begin
        tiles_ahead <= 4'd0;
        tiles_some  <= 1'b0;
      end else begin
        tiles_ahead <= tiles_ahead + {3'b000, tile_done} - {3'b000, window_begin};
        if (tile_done & !window_begin) begin
          tiles_some <= (tiles_ahead != 4'd15);
        end else if (window_begin & !tile_done) begin
          tiles_some <= (tiles_ahead != 4'd1);
        end
      end
      for (int part = 0; part < 4; part++) begin
        window_credit[part] <= credit_after[part];
        credit_one[part]    <= (credit_after[part] != 3'd0);
        credit_two[part]    <= (credit_after[part] >= 3'd2);
        credit_three[part]  <= (credit_after[part] >= 3'd3);
        credit_full[part]   <= (credit_after[part] == 3'd7);
      end
      win_tready <= next_ready;
    end
  end

  // capture the beat at the west edge
  logic input_clk;

  ofe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take_beat),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_part       <= beat_part;
    in_last       <= window_end;
    in_user_error <= take_run & win_tuser;
    in_tlast      <= win_tlast;
    in_data       <= win_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take_beat | hold_valid;
    end
  end

  // steer the beat to its band
  logic window_north_clk;
  logic window_south_clk;

  ofe_clock_gate u_window_north_gate (
    .clk         (clk),
    .enable      (move & !in_part[1]),
    .test_enable (scan_en),
    .gated_clk   (window_north_clk)
  );

  ofe_clock_gate u_window_south_gate (
    .clk         (clk),
    .enable      (move & in_part[1]),
    .test_enable (scan_en),
    .gated_clk   (window_south_clk)
  );

  always_ff @(posedge window_north_clk) begin
    pw_last_n <= in_last;
    pw_data_n <= in_data;
  end

  always_ff @(posedge window_south_clk) begin
    pw_last_s <= in_last;
    pw_data_s <= in_data;
  end

  // Discarded beats are not checked for framing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid        <= 4'b0000;
      win_frame_error <= 1'b0;
      win_drop        <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        pw_valid[part] <= move & (in_part == 2'(part));
      end
      win_frame_error <= move & ((in_tlast != in_last) | in_user_error);
      win_drop        <= take_drop;
    end
  end

  // Arm the checks at the first reset. A random start state breaks the rules
  // until the reset has acted, and the checks are for simulation only.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the steering rules
  always @(posedge clk) begin
    if (rst_n & checks_armed) begin
      assert (!(take_beat & hold_valid))
        else $error("window beat taken while the input register is held");
      assert (!(in_valid & in_last & !move))
        else $error("last window beat held at the steering");
      assert (!(window_begin & (tiles_ahead == 4'd0)))
        else $error("window begun before its tile was sent");
      assert (!(tile_begin & (tile_credit_held[tile_part] == 2'd0)))
        else $error("tile sent without a tile buffer");
      assert ({beat_first, beat_penult, beat_final} == {beat == 5'd0, beat == LAST_BEAT - 5'd1, beat == LAST_BEAT})
        else $error("beat flags differ from the beat count");
      assert ((windows_one == (windows_left == 16'd1)) & (tiles_some == (tiles_ahead != 4'd0)))
        else $error("window or tile flag differs from its count");
      for (int part = 0; part < 4; part++) begin
        assert ({credit_one[part], credit_two[part], credit_three[part], credit_full[part]}
                == {window_credit[part] != 3'd0, window_credit[part] >= 3'd2, window_credit[part] >= 3'd3, window_credit[part] == 3'd7})
          else $error("credit flags differ from the credit count");
      end
    end
  end

endmodule
