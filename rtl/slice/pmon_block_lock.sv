// Block lock

module pmon_block_lock
  import pmon_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             mode_40g,
  input  logic [1:0]       chunk_valid,
  input  logic [1:0][4:0]  chunk_lane,
  input  logic [1:0][65:0] chunk_data,
  input  logic             chunk_half,
  output logic [1:0]       block_valid,
  output logic [1:0][4:0]  block_lane,
  output logic [1:0][65:0] block_data,
  output logic             block_half,
  output logic [LANES-1:0] lane_locked,
  output logic [1:0]       sh_error,
  output logic [1:0][4:0]  sh_error_lane,
  output logic [1:0]       lock_loss,
  output logic             event_half,
  output logic             tap_spacing_error,
  output logic             tap_lane_error
);

  typedef struct packed {
    logic       locked;
    logic [6:0] slip;
    logic [9:0] header_count;
    logic [6:0] invalid_count;
  } lane_state_t;

  logic flush;

  assign flush = ~rst_n | restart;

  // Check the tap promises
  logic [1:0] live;
  logic [1:0] used;
  logic [1:0] busy;
  logic [1:0] broken;
  logic [1:0] accept;

  logic [LANES-1:0][1:0] recent;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      live[s] = chunk_valid[s] & ~flush;
      used[s] = mode_40g ? chunk_lane[s] < 5'(LANES_40G) : chunk_lane[s] < 5'(LANES);
      busy[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        busy[s] = busy[s] | ((chunk_lane[s] == 5'(l)) & (recent[l] != 2'd0));
      end
    end

    // Discard slot 1 when both slots carry one lane
    busy[1] = busy[1] | (live[0] & (chunk_lane[0] == chunk_lane[1]));

    for (int s = 0; s < 2; s++) begin
      broken[s] = live[s] & used[s] & busy[s];
      accept[s] = live[s] & used[s] & ~busy[s];
    end
  end

  // Track recent chunks of each lane
  // Every chunk of a used lane counts here, discarded or not, so two
  // operations on one lane are never closer than four cycles unless the later
  // one is a lane reset.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (flush) begin
        recent[l] <= 2'd0;
      end else if ((live[0] & used[0] & (chunk_lane[0] == 5'(l))) |
                   (live[1] & used[1] & (chunk_lane[1] == 5'(l)))) begin
        recent[l] <= 2'd3;
      end else if (recent[l] != 2'd0) begin
        recent[l] <= recent[l] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_spacing_error <= ~flush & |broken;
    tap_lane_error <= ~flush & |(live & ~used);
  end

  // Read lane state
  // The state is read here and written back when the operation leaves the
  // third stage, in time for a chunk four cycles later. The tap keeps a
  // lane's chunks four cycles apart, so no read meets a write in flight and
  // nothing is forwarded. Chunks that break the spacing only reset the lane,
  // in pipeline order.
  lane_state_t [LANES-1:0] state;
  logic [LANES-1:0][65:0]  previous;
  logic [LANES-1:0]        previous_valid;
  lane_state_t [1:0]       state_read;
  logic [1:0][65:0]        previous_read;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_read[s] = '0;
      previous_read[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (chunk_lane[s] == 5'(l)) begin
          state_read[s] = state_read[s] | state[l];
          previous_read[s] = previous_read[s] | (previous[l] & {66{previous_valid[l]}});
        end
      end
    end
  end

  // Pipeline control
  logic [1:0]        s1_accept, s2_accept, s3_accept;
  logic [1:0]        s1_broken, s2_broken, s3_broken;
  logic [1:0][4:0]   s1_lane, s2_lane, s3_lane;
  lane_state_t [1:0] s1_state, s2_state, s3_state;
  logic              s1_half, s2_half, s3_half;
  logic [1:0][LANES-1:0] s3_target;

  always_ff @(posedge clk) begin
    if (flush) begin
      s1_accept <= '0;
      s2_accept <= '0;
      s3_accept <= '0;
      s1_broken <= '0;
      s2_broken <= '0;
      s3_broken <= '0;
      s3_target <= '0;
    end else begin
      s1_accept <= accept;
      s2_accept <= s1_accept;
      s3_accept <= s2_accept;
      s1_broken <= broken;
      s2_broken <= s1_broken;
      s3_broken <= s2_broken;
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LANES; l++) begin
          s3_target[s][l] <= (s2_accept[s] | s2_broken[s]) & (s2_lane[s] == 5'(l));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_lane <= chunk_lane;
    s2_lane <= s1_lane;
    s3_lane <= s2_lane;
    s1_state <= state_read;
    s2_state <= s1_state;
    s3_state <= s2_state;
    s1_half <= chunk_half;
    s2_half <= s1_half;
    s3_half <= s2_half;
  end

  // Capture the rotator words
  // Discarded chunks are captured too, which keeps the gate enable off the
  // spacing check.
  logic [1:0][131:0] s1_word;
  logic              word_clk;

  pmon_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (|chunk_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int s = 0; s < 2; s++) begin
      s1_word[s] <= {chunk_data[s], previous_read[s]};
    end
  end

  // Keep previous chunks
  // The chunk is stored one cycle after its read, well inside the spacing.
  for (genvar l = 0; l < LANES; l++) begin : g_previous
    logic        select1;
    logic        write;
    logic        chunk_clk;
    logic [65:0] chunk_q;

    assign select1 = s1_accept[1] & (s1_lane[1] == 5'(l));
    assign write = select1 | (s1_accept[0] & (s1_lane[0] == 5'(l)));

    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_q <= select1 ? s1_word[1][131:66] : s1_word[0][131:66];
    end

    assign previous[l] = chunk_q;

    // Clear the chunk of a lane reset, as a restart does
    always_ff @(posedge clk) begin
      if (flush) begin
        previous_valid[l] <= 1'b0;
      end else if ((s1_broken[0] & (s1_lane[0] == 5'(l))) | (s1_broken[1] & (s1_lane[1] == 5'(l)))) begin
        previous_valid[l] <= 1'b0;
      end else if (write) begin
        previous_valid[l] <= 1'b1;
      end
    end
  end

  // Rotate
  logic [1:0][65:0] candidate;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    pmon_rotator u_rotator (
      .clk         (clk),
      .scan_en     (scan_en),
      .stage_enable({s2_accept[s], s1_accept[s]}),
      .word        (s1_word[s]),
      .offset      (s1_state[s].slip),
      .block       (candidate[s])
    );
  end

  // Run the lock state machine
  lane_state_t [1:0] state_next;
  logic [1:0]        header_ok;
  logic [1:0]        lose;
  logic [1:0]        was_locked;
  logic [6:0]        slip_step [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      header_ok[s] = candidate[s][0] ^ candidate[s][1];
      slip_step[s] = (s3_state[s].slip == 7'd65) ? 7'd0 : s3_state[s].slip + 7'd1;
      lose[s] = 1'b0;
      state_next[s] = '0;
      if (!s3_state[s].locked) begin
        if (!header_ok[s]) begin
          state_next[s].slip = slip_step[s];
        end else if (s3_state[s].header_count == 10'd63) begin
          state_next[s].locked = 1'b1;
          state_next[s].slip = s3_state[s].slip;
        end else begin
          state_next[s].slip = s3_state[s].slip;
          state_next[s].header_count = s3_state[s].header_count + 10'd1;
        end
      end else if (!header_ok[s] && s3_state[s].invalid_count == 7'd64) begin
        lose[s] = 1'b1;
        state_next[s].slip = slip_step[s];
      end else if (s3_state[s].header_count == 10'd1023) begin
        state_next[s].locked = 1'b1;
        state_next[s].slip = s3_state[s].slip;
      end else begin
        state_next[s].locked = 1'b1;
        state_next[s].slip = s3_state[s].slip;
        state_next[s].header_count = s3_state[s].header_count + 10'd1;
        state_next[s].invalid_count = s3_state[s].invalid_count + {6'd0, ~header_ok[s]};
      end

      // Leave a lane reset with the cleared state
      if (s3_broken[s]) begin
        state_next[s] = '0;
      end
    end

    // Find the lock seen by a reset
    // Slot 1 resets the lane of slot 0 when both slots carried one lane, and
    // then slot 0 has already updated the lock.
    was_locked[0] = |(lane_locked & s3_target[0]);
    was_locked[1] = |(lane_locked & s3_target[1]);
    if (|(s3_target[0] & s3_target[1])) begin
      was_locked[1] = state_next[0].locked;
    end
  end

  // Write back lane state
  for (genvar l = 0; l < LANES; l++) begin : g_state
    logic        state_clk;
    lane_state_t state_q;

    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (flush | s3_target[0][l] | s3_target[1][l]),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (flush) begin
        state_q <= '0;
      end else if (s3_target[1][l]) begin
        state_q <= state_next[1];
      end else begin
        state_q <= state_next[0];
      end
    end

    assign state[l] = state_q;
    assign lane_locked[l] = state_q.locked;
  end

  // Pass on blocks of locked lanes
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      block_valid[s] = s3_accept[s] & s3_state[s].locked;
    end
  end

  assign block_lane = s3_lane;
  assign block_data = candidate;
  assign block_half = s3_half;

  // Register events
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sh_error[s] <= ~flush & s3_accept[s] & s3_state[s].locked & ~header_ok[s];
      lock_loss[s] <= ~flush & ((s3_accept[s] & lose[s]) | (s3_broken[s] & was_locked[s]));
    end
    sh_error_lane <= s3_lane;
    event_half <= s3_half;
  end

endmodule
