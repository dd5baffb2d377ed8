// Alignment marker lock, lane map and BIP-8

module pmon_alignment
  import pmon_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic                  mode_40g,
  input  logic [15:0]           am_spacing,
  input  logic [1:0]            block_valid,
  input  logic [1:0][4:0]       block_lane,
  input  logic [1:0][65:0]      block_data,
  input  logic                  block_half,
  input  logic [LANES-1:0]      lane_locked,
  output logic [1:0]            out_valid,
  output logic [1:0][4:0]       out_pcs_lane,
  output logic [1:0][65:0]      out_block,
  output logic [1:0]            out_marker,
  output logic                  out_half,
  output logic [LANES-1:0]      am_locked,
  output logic [LANES-1:0][4:0] lane_map,
  output logic                  lanes_ready,
  output logic                  lane_lost,
  output logic [1:0]            bip_valid,
  output logic [1:0][4:0]       bip_lane,
  output logic [1:0][3:0]       bip_count,
  output logic                  event_half
);

  typedef enum logic [1:0] {
    FIND   = 2'd0,
    SECOND = 2'd1,
    LOCKED = 2'd2
  } am_state_t;

  typedef struct packed {
    logic [15:0] remaining;
    logic [4:0]  pcs_lane;
    logic [1:0]  misses;
    logic [7:0]  parity;
  } lane_data_t;

  // Marker bytes M0 M1 M2
  localparam logic [23:0] MARKER_100G [LANES] = '{
    {8'hC1, 8'h68, 8'h21}, {8'h9D, 8'h71, 8'h8E}, {8'h59, 8'h4B, 8'hE8}, {8'h4D, 8'h95, 8'h7B},
    {8'hF5, 8'h07, 8'h09}, {8'hDD, 8'h14, 8'hC2}, {8'h9A, 8'h4A, 8'h26}, {8'h7B, 8'h45, 8'h66},
    {8'hA0, 8'h24, 8'h76}, {8'h68, 8'hC9, 8'hFB}, {8'hFD, 8'h6C, 8'h99}, {8'hB9, 8'h91, 8'h55},
    {8'h5C, 8'hB9, 8'hB2}, {8'h1A, 8'hF8, 8'hBD}, {8'h83, 8'hC7, 8'hCA}, {8'h35, 8'h36, 8'hCD},
    {8'hC4, 8'h31, 8'h4C}, {8'hAD, 8'hD6, 8'hB7}, {8'h5F, 8'h66, 8'h2A}, {8'hC0, 8'hF0, 8'hE5}
  };

  localparam logic [23:0] MARKER_40G [LANES_40G] = '{
    {8'h90, 8'h76, 8'h47}, {8'hF0, 8'hC4, 8'hE6}, {8'hC5, 8'h65, 8'h9B}, {8'hA2, 8'h79, 8'h3D}
  };

  // Control header as {bit 1, bit 0}
  localparam logic [1:0] MARKER_HEADER = 2'b01;

  logic flush;

  assign flush = ~rst_n | restart;

  // Read lane state
  // The state is written back at the end of the next cycle. Blocks of one
  // lane arrive at least four cycles apart, because block lock keeps the tap
  // spacing, so a read never meets a write in flight.
  am_state_t  [LANES-1:0] lane_state;
  lane_data_t [LANES-1:0] lane_data;

  logic       [1:0] live;
  am_state_t  [1:0] state_read;
  lane_data_t [1:0] data_read;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      live[s] = block_valid[s] & ~flush;
      state_read[s] = FIND;
      data_read[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (block_lane[s] == 5'(l)) begin
          state_read[s] = am_state_t'(state_read[s] | lane_state[l]);
          data_read[s] = data_read[s] | lane_data[l];
        end
      end
    end
  end

  // Match markers
  logic [1:0][LANES-1:0] match;
  logic [1:0]            match_any;
  logic [1:0][4:0]       match_lane;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [23:0] marker;
      logic        framed;

      marker = {block_data[s][9:2], block_data[s][17:10], block_data[s][25:18]};
      framed = (block_data[s][1:0] == MARKER_HEADER) &&
               (block_data[s][57:34] == ~block_data[s][25:2]);
      for (int p = 0; p < LANES; p++) begin
        if (p < LANES_40G) begin
          match[s][p] = framed && (marker == (mode_40g ? MARKER_40G[p] : MARKER_100G[p]));
        end else begin
          match[s][p] = framed && !mode_40g && (marker == MARKER_100G[p]);
        end
      end

      match_any[s] = |match[s];
      match_lane[s] = '0;
      for (int p = 0; p < LANES; p++) begin
        match_lane[s] = match_lane[s] | ({5{match[s][p]}} & 5'(p));
      end
    end
  end

  // Fold each block to eight parity bits
  logic [1:0][7:0] block_parity;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 8; j++) begin
        block_parity[s][j] = 1'b0;
        for (int n = 0; n < 8; n++) begin
          block_parity[s][j] = block_parity[s][j] ^ block_data[s][8*n+2+j];
        end
      end
      block_parity[s][3] = block_parity[s][3] ^ block_data[s][0];
      block_parity[s][4] = block_parity[s][4] ^ block_data[s][1];
    end
  end

  // Register the first stage
  logic       [1:0]       a1_live;
  logic       [1:0][4:0]  a1_lane;
  logic       [1:0][65:0] a1_block;
  am_state_t  [1:0]       a1_state;
  lane_data_t [1:0]       a1_data;
  logic       [1:0]       a1_match_any;
  logic       [1:0][4:0]  a1_match_lane;
  logic       [1:0][7:0]  a1_parity;
  logic                   a1_half;
  logic                   a1_clk;

  always_ff @(posedge clk) begin
    a1_live <= live;
    a1_half <= block_half;
  end

  pmon_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (|live),
    .test_enable(scan_en),
    .gated_clk  (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_lane <= block_lane;
    a1_block <= block_data;
    a1_state <= state_read;
    a1_data <= data_read;
    a1_match_any <= match_any;
    a1_match_lane <= match_lane;
    a1_parity <= block_parity;
  end

  // Register the marker period less one, because AM_SPACING fans out to the
  // remaining count of every lane. A new value takes effect a cycle later.
  logic [15:0] period_less_one;

  always_ff @(posedge clk) begin
    period_less_one <= am_spacing - 16'd1;
  end

  // Run the marker lock state machine
  am_state_t  [1:0]      state_next;
  lane_data_t [1:0]      data_next;
  logic       [1:0]      at_marker;
  logic       [1:0]      compare;
  logic       [1:0][3:0] difference;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic own;
      logic start;
      logic [7:0] bip_error;

      at_marker[s] = (a1_state[s] != FIND) && (a1_data[s].remaining == 16'd0);
      own = a1_match_any[s] && (a1_match_lane[s] == a1_data[s].pcs_lane);
      start = (a1_state[s] == FIND) || at_marker[s];

      data_next[s].remaining = start ? period_less_one : a1_data[s].remaining - 16'd1;
      data_next[s].parity = start ? a1_parity[s] : a1_data[s].parity ^ a1_parity[s];
      data_next[s].pcs_lane = (a1_state[s] == FIND) ? a1_match_lane[s] : a1_data[s].pcs_lane;
      data_next[s].misses = 2'd0;
      state_next[s] = a1_state[s];

      case (a1_state[s])
        FIND: begin
          if (a1_match_any[s]) begin
            state_next[s] = SECOND;
          end
        end
        SECOND: begin
          if (at_marker[s]) begin
            state_next[s] = own ? LOCKED : FIND;
          end
        end
        default: begin
          data_next[s].misses = a1_data[s].misses;
          if (at_marker[s] && own) begin
            data_next[s].misses = 2'd0;
          end else if (at_marker[s] && a1_data[s].misses == 2'd3) begin
            state_next[s] = FIND;
          end else if (at_marker[s]) begin
            data_next[s].misses = a1_data[s].misses + 2'd1;
          end
        end
      endcase

      // Count BIP-8 errors against byte 3
      compare[s] = (a1_state[s] == LOCKED) && at_marker[s];
      bip_error = a1_data[s].parity ^ a1_block[s][33:26];
      difference[s] = '0;
      for (int j = 0; j < 8; j++) begin
        difference[s] = difference[s] + {3'd0, bip_error[j]};
      end
    end
  end

  // Write back lane state
  // A lane without block lock is held in find, which also cancels a write
  // back from a block that was still in flight when the lock was lost.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       write0;
    logic       write1;
    logic       data_clk;
    am_state_t  state_q;
    lane_data_t data_q;

    assign write0 = a1_live[0] & (a1_lane[0] == 5'(l));
    assign write1 = a1_live[1] & (a1_lane[1] == 5'(l));

    always_ff @(posedge clk) begin
      if (flush || !lane_locked[l]) begin
        state_q <= FIND;
      end else if (write1) begin
        state_q <= state_next[1];
      end else if (write0) begin
        state_q <= state_next[0];
      end
    end

    // Leave the data unreset, because every field is loaded on leaving find
    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (write0 | write1),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= write1 ? data_next[1] : data_next[0];
    end

    assign lane_state[l] = state_q;
    assign lane_data[l] = data_q;
    assign am_locked[l] = state_q == LOCKED;
    assign lane_map[l] = am_locked[l] ? data_q.pcs_lane : 5'd31;
  end

  // Register outputs
  logic out_clk;

  pmon_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (|a1_live),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_block <= a1_block;
    for (int s = 0; s < 2; s++) begin
      out_pcs_lane[s] <= a1_data[s].pcs_lane;
    end
    out_marker <= at_marker;
    bip_count <= difference;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      out_valid[s] <= ~flush & a1_live[s] & (state_next[s] == LOCKED);
      bip_valid[s] <= ~flush & a1_live[s] & compare[s] & (difference[s] != 4'd0);
    end
    out_half <= a1_half;
  end

  assign bip_lane = out_pcs_lane;
  assign event_half = out_half;

  // Check the lane map
  // The cover of each PCS lane is registered first to keep the 20 by 20
  // compare out of the ready path. Every PCS lane covered by a locked
  // receive lane means every lane of the mode is locked and the map is a
  // permutation.
  logic [LANES-1:0] covered;

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      logic claimed;
      claimed = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        claimed = claimed | (am_locked[l] & (lane_data[l].pcs_lane == 5'(p)));
      end
      covered[p] <= ~flush & claimed;
    end
  end

  always_ff @(posedge clk) begin
    lanes_ready <= ~flush & (mode_40g ? &covered[LANES_40G-1:0] : &covered);
  end

  // Report lost lanes
  // A lane is lost by its fourth missed marker or by losing block lock.
  logic [1:0] slot_lost;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_lost[s] = a1_live[s] & (a1_state[s] == LOCKED) & (state_next[s] != LOCKED);
    end
  end

  always_ff @(posedge clk) begin
    lane_lost <= ~flush & (|slot_lost | |(am_locked & ~lane_locked));
  end

endmodule
