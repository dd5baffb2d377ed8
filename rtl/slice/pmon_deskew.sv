// Lane deskew and reorder

module pmon_deskew
  import pmon_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             mode_40g,
  input  logic [15:0]      am_spacing,
  input  logic             scan_en,
  input  logic [1:0]       in_valid,
  input  logic [1:0][4:0]  in_pcs_lane,
  input  logic [1:0][65:0] in_block,
  input  logic [1:0]       in_marker,
  input  logic             in_half,
  input  logic             lanes_ready,
  input  logic             lane_lost,
  output logic             out_valid,
  output logic [1:0][1:0]  out_header,
  output logic [1:0][63:0] out_payload,
  output logic             out_half,
  output logic             aligned,
  output logic             alignment_loss,
  output logic             deskew_overflow,
  output logic             stream_restart
);

  // The 100G depth may grow to 25 before five lanes no longer fit one memory.
  localparam int DESKEW_DEPTH_100G = 18;
  localparam int DESKEW_DEPTH_40G = 36;
  localparam int ENTRY_BITS = 6;
  localparam int POSITION_BITS = ENTRY_BITS + 1;
  localparam int COLUMN_BITS = $clog2(DESKEW_DEPTH_100G);
  localparam int BANKS = 4;
  localparam int COPIES = 4;
  localparam int GROUPS = LANES / BANKS;
  localparam int PAIRS_100G = LANES / 2;
  localparam int PAIRS_40G = LANES_40G / 2;

  typedef enum logic [1:0] {
    STATE_WAIT    = 2'd0,
    STATE_START   = 2'd1,
    STATE_ALIGNED = 2'd2
  } state_t;

  // register the alignment stream
  logic [1:0] arrival_valid;
  logic [1:0][4:0] arrival_lane;
  logic [1:0][65:0] arrival_block;
  logic [1:0] arrival_marker;
  logic arrival_half;
  logic arrival_ready;
  logic arrival_lost;
  logic arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 2'b00;
      arrival_ready <= 1'b0;
      arrival_lost <= 1'b0;
    end
    else begin
      arrival_valid <= in_valid;
      arrival_ready <= lanes_ready;
      arrival_lost <= lane_lost;
    end
  end

  pmon_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (|in_valid),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_lane <= in_pcs_lane;
    arrival_block <= in_block;
    arrival_marker <= in_marker;
    arrival_half <= in_half;
  end

  // mode limits
  logic [LANES-1:0] lane_used;
  logic [ENTRY_BITS-1:0] last_entry;
  logic [3:0] last_pair;

  assign lane_used = mode_40g ? {{(LANES - LANES_40G){1'b0}}, {LANES_40G{1'b1}}} : {LANES{1'b1}};
  assign last_entry = mode_40g ? ENTRY_BITS'(DESKEW_DEPTH_40G - 1) : ENTRY_BITS'(DESKEW_DEPTH_100G - 1);
  assign last_pair = mode_40g ? 4'(PAIRS_40G - 1) : 4'(PAIRS_100G - 1);

  // A position is an entry with a lap bit, so equal entries on different laps mean a full buffer.
  function automatic logic [POSITION_BITS-1:0] advance(
    input logic [POSITION_BITS-1:0] position,
    input logic [ENTRY_BITS-1:0]    last
  );
    if (position[ENTRY_BITS-1:0] == last) begin
      return {!position[ENTRY_BITS], {ENTRY_BITS{1'b0}}};
    end
    return position + POSITION_BITS'(1);
  endfunction

  // state and lane state
  state_t state;
  logic clear;
  logic active;
  logic [LANES-1:0] started;
  logic [LANES-1:0][POSITION_BITS-1:0] write_position;
  logic [LANES-1:0][POSITION_BITS-1:0] commit_position;
  logic [POSITION_BITS-1:0] read_position;
  logic [POSITION_BITS-1:0] next_position;
  logic round_active;
  logic [3:0] pair;
  logic pair_last;

  assign clear = !rst_n || restart || (state == STATE_WAIT);
  assign active = (state != STATE_WAIT);

  // decode both slots
  logic [1:0] slot_used;
  logic [1:0] slot_start;
  logic [1:0] slot_block;
  logic [1:0] slot_write;
  logic [1:0][6:0] slot_address;
  logic [1:0][4:0] slot_row;
  logic [1:0][COLUMN_BITS-1:0] slot_column;
  logic buffer_overflow;

  // Look up the write entry and the full check of each incoming block a
  // cycle ahead, so that the memory word, tag column and write enable leave
  // flops. A block of the same lane in this cycle advances the entry first.
  // It may still find its lane full, but then the deskew leaves alignment and
  // drops the next block anyway.
  logic [1:0][6:0] arrival_address;
  logic [1:0] arrival_upper;
  logic [1:0][COLUMN_BITS-1:0] arrival_column;
  logic [1:0] arrival_full;
  logic read_step;
  logic [POSITION_BITS-1:0] read_position_next;

  assign read_step = aligned && round_active && pair_last;
  assign read_position_next = read_step ? next_position : read_position;

  for (genvar s = 0; s < 2; s++) begin : g_lookup
    logic [4:0] lane;
    logic [POSITION_BITS-1:0] position;
    logic [POSITION_BITS-1:0] position_next;
    logic [ENTRY_BITS-1:0] entry;
    logic upper;
    logic forward;

    assign lane = in_pcs_lane[s];
    assign forward = (slot_block[0] && arrival_lane[0] == lane) || (slot_block[1] && arrival_lane[1] == lane);

    always_comb begin
      position = '0;
      for (int p = 0; p < LANES; p++) begin
        if (lane == 5'(p)) begin
          position = write_position[p];
        end
      end
    end

    assign position_next = forward ? advance(position, last_entry) : position;
    assign entry = position_next[ENTRY_BITS-1:0];
    assign upper = (entry >= ENTRY_BITS'(DESKEW_DEPTH_100G));

    always_ff @(posedge arrival_clk) begin
      arrival_full[s] <= ((position_next ^ read_position_next) == {1'b1, {ENTRY_BITS{1'b0}}});
      arrival_address[s] <= 7'(lane >> 2) * 7'(DESKEW_DEPTH_100G) + 7'(entry);
      arrival_upper[s] <= upper;
      arrival_column[s] <= COLUMN_BITS'(upper ? entry - ENTRY_BITS'(DESKEW_DEPTH_100G) : entry);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [4:0] lane;
    logic lane_in_mode;

    assign lane = arrival_lane[s];
    assign lane_in_mode = mode_40g ? (lane < 5'(LANES_40G)) : (lane < 5'(LANES));
    assign slot_used[s] = arrival_valid[s] && active && lane_in_mode;
    assign slot_start[s] = slot_used[s] && arrival_marker[s] && !started[lane];
    assign slot_block[s] = slot_used[s] && !arrival_marker[s] && started[lane];
    assign slot_write[s] = slot_block[s] && !arrival_full[s];

    // place the block: memory by lane, word by lane group and entry
    assign slot_address[s] = arrival_address[s];

    // A 40G lane keeps its tags in two rows, because its 36 entries exceed one row.
    assign slot_column[s] = arrival_column[s];
    assign slot_row[s] = mode_40g ? {2'b00, lane[1:0], arrival_upper[s]} : lane;
  end

  assign buffer_overflow = |(slot_block & ~slot_write);

  // queue each written block for its memory
  logic [BANKS-1:0][1:0] bank_push;
  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] bank_commit;
  logic [BANKS-1:0][6:0] bank_commit_address;
  logic [BANKS-1:0][2:0] bank_commit_group;
  logic [BANKS-1:0] read_enable;
  logic [6:0] read_address;
  logic [BANKS-1:0][63:0] bank_data;
  logic queue_overflow;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    assign bank_push[m][0] = slot_write[0] && (arrival_lane[0][1:0] == 2'(m));
    assign bank_push[m][1] = slot_write[1] && (arrival_lane[1][1:0] == 2'(m));

    pmon_deskew_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (clear),
      .scan_en    (scan_en),
      .push       (bank_push[m]),
      .push_addr  (slot_address),
      .push_data  ({arrival_block[1][65:2], arrival_block[0][65:2]}),
      .overflow   (bank_overflow[m]),
      .commit     (bank_commit[m]),
      .commit_addr(bank_commit_address[m]),
      .read_enable(read_enable[m]),
      .read_addr  (read_address),
      .read_data  (bank_data[m])
    );

    // recover the lane group of the word being written
    always_comb begin
      bank_commit_group[m] = 3'd0;
      for (int g = 1; g < GROUPS; g++) begin
        if (!mode_40g && (bank_commit_address[m] >= 7'(g * DESKEW_DEPTH_100G))) begin
          bank_commit_group[m] = 3'(g);
        end
      end
    end
  end

  assign queue_overflow = |bank_overflow;

  // update lane pointers
  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic start_hit;
    logic write_hit;
    logic commit_hit;

    assign start_hit = (slot_start[0] && (arrival_lane[0] == 5'(p))) || (slot_start[1] && (arrival_lane[1] == 5'(p)));
    assign write_hit = (slot_write[0] && (arrival_lane[0] == 5'(p))) || (slot_write[1] && (arrival_lane[1] == 5'(p)));
    assign commit_hit = bank_commit[p % BANKS] && (bank_commit_group[p % BANKS] == 3'(p / BANKS));

    always_ff @(posedge clk) begin
      if (clear) begin
        started[p] <= 1'b0;
        write_position[p] <= '0;
        commit_position[p] <= '0;
      end
      else begin
        if (start_hit) begin
          started[p] <= 1'b1;
        end
        if (write_hit) begin
          write_position[p] <= advance(write_position[p], last_entry);
        end
        if (commit_hit) begin
          commit_position[p] <= advance(commit_position[p], last_entry);
        end
      end
    end
  end

  // Keep the lanes on markers of one period. Each lane starts at its first
  // marker in the start state, and the lanes that passed their marker of a
  // period just before the state began start a whole marker period after the
  // others. Count the blocks of the first lane to start: while some lane has
  // not started, half a marker period of them means that the lanes cannot be
  // on markers of one period, and the deskew returns to wait. This holds for
  // any skew under half a marker period.
  logic first_seen;
  logic [4:0] first_lane;
  logic [15:0] first_blocks;
  logic [1:0] first_hit;
  logic first_late;
  logic period_missed;

  for (genvar s = 0; s < 2; s++) begin : g_first
    assign first_hit[s] = first_seen && slot_block[s] && (arrival_lane[s] == first_lane);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      first_seen <= 1'b0;
      first_blocks <= '0;
      first_late <= 1'b0;
    end
    else if (state == STATE_START) begin
      if (!first_seen && (|slot_start)) begin
        first_seen <= 1'b1;
      end
      first_blocks <= first_blocks + 16'(first_hit[0]) + 16'(first_hit[1]);
      first_late <= first_seen && (first_blocks >= {1'b0, am_spacing[15:1]});
    end
  end

  always_ff @(posedge clk) begin
    if (!first_seen) begin
      first_lane <= slot_start[0] ? arrival_lane[0] : arrival_lane[1];
    end
  end

  assign period_missed = (state == STATE_START) && first_late;

  // follow the deskew state
  logic all_started;
  logic leave;
  logic to_wait;
  logic kill;
  logic restart_pending;

  assign all_started = &(started | ~lane_used);
  assign leave = arrival_lost || !arrival_ready || buffer_overflow || queue_overflow || period_missed;
  assign to_wait = restart || (active && leave);
  assign kill = to_wait || !active;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= STATE_WAIT;
    end
    else begin
      case (state)
        STATE_WAIT: begin
          if (arrival_ready && !arrival_lost) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (leave) begin
            state <= STATE_WAIT;
          end
          else if (all_started) begin
            state <= STATE_ALIGNED;
          end
        end
        STATE_ALIGNED: begin
          if (leave) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          state <= STATE_WAIT;
        end
      endcase
    end
  end

  assign aligned = (state == STATE_ALIGNED);

  // report losses and restarts
  // The restart is held back two cycles so that the descrambler has passed on the last pair before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alignment_loss <= 1'b0;
      deskew_overflow <= 1'b0;
      restart_pending <= 1'b0;
      stream_restart <= 1'b0;
    end
    else begin
      alignment_loss <= !restart && (state == STATE_ALIGNED) && leave;
      deskew_overflow <= !restart && active && queue_overflow;
      restart_pending <= to_wait;
      stream_restart <= restart_pending;
    end
  end

  // choose the next round
  logic [POSITION_BITS-1:0] target;
  logic target_upper;
  logic [COPIES-1:0][COLUMN_BITS-1:0] target_column;
  logic next_upper;
  logic [COLUMN_BITS-1:0] next_column;
  logic after_upper;
  logic [COLUMN_BITS-1:0] after_column;
  logic [LANES-1:0] lane_committed;
  logic round_open;
  logic issue;

  assign pair_last = (pair == last_pair);

  for (genvar p = 0; p < LANES; p++) begin : g_committed
    assign lane_committed[p] = (commit_position[p] != target);
  end

  assign round_open = aligned && (!round_active || pair_last) && &(lane_committed | ~lane_used);
  assign issue = aligned && round_active;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_position <= '0;
      next_position <= POSITION_BITS'(1);
      round_active <= 1'b0;
      pair <= 4'd0;
    end
    else if (aligned) begin
      if (round_active && !pair_last) begin
        pair <= pair + 4'd1;
      end
      else begin
        if (round_active) begin
          read_position <= next_position;
          next_position <= advance(next_position, last_entry);
        end
        round_active <= round_open;
        pair <= 4'd0;
      end
    end
  end

  // step a tag column with its entry
  assign after_upper = (next_column == COLUMN_BITS'(DESKEW_DEPTH_100G - 1)) ? (mode_40g && !next_upper) : next_upper;
  assign after_column = (next_column == COLUMN_BITS'(DESKEW_DEPTH_100G - 1)) ? '0 : next_column + COLUMN_BITS'(1);

  // Hold the round's target position and its tag column in flops of their
  // own, loaded with the value that round_active and the positions will
  // select next cycle. This keeps the decode of next_position out of the paths
  // into round_half and armed. The column is kept in COPIES flops, each of
  // which selects the tags of five rows.
  always_ff @(posedge clk) begin
    if (clear) begin
      target <= '0;
      target_upper <= 1'b0;
      target_column <= '0;
      next_upper <= 1'b0;
      next_column <= COLUMN_BITS'(1);
    end
    else if (aligned && (!round_active || pair_last)) begin
      if (round_active) begin
        next_upper <= after_upper;
        next_column <= after_column;
      end
      if (round_open) begin
        target <= round_active ? advance(next_position, last_entry) : next_position;
        target_upper <= round_active ? after_upper : next_upper;
        target_column <= {COPIES{round_active ? after_column : next_column}};
      end
      else if (round_active) begin
        target <= next_position;
        target_upper <= next_upper;
        target_column <= {COPIES{next_column}};
      end
    end
  end

  // read the tags of the next round
  logic [LANES-1:0][COLUMN_BITS-1:0] read_column;
  logic [LANES-1:0][1:0] column_header;
  logic [LANES-1:0] column_half;
  logic [LANES-1:0][1:0] lane_header;
  logic [LANES-1:0] lane_half;

  pmon_deskew_tags #(
    .ROWS   (LANES),
    .COLUMNS(DESKEW_DEPTH_100G)
  ) u_tags (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (slot_write),
    .write_row    (slot_row),
    .write_column (slot_column),
    .write_header ({arrival_block[1][1:0], arrival_block[0][1:0]}),
    .write_half   (arrival_half),
    .read_column  (read_column),
    .column_header(column_header),
    .column_half  (column_half)
  );

  for (genvar r = 0; r < LANES; r++) begin : g_read_column
    assign read_column[r] = target_column[r * COPIES / LANES];
  end

  for (genvar p = 0; p < LANES; p++) begin : g_lane_tags
    if (p < LANES_40G) begin : g_shared
      assign lane_header[p] = mode_40g ? column_header[2 * p + int'(target_upper)] : column_header[p];
      assign lane_half[p] = mode_40g ? column_half[2 * p + int'(target_upper)] : column_half[p];
    end
    else begin : g_100g
      assign lane_header[p] = column_header[p];
      assign lane_half[p] = column_half[p];
    end
  end

  // tag the round with the half of its latest block
  // After a switch, blocks of the old half can still sit in later rounds. The next switch is
  // armed only by a round whose blocks all carry the round's half, which the tick guard ensures.
  logic round_half;
  logic armed;
  logic half_seeded;
  logic half_differs;
  logic half_all_differ;
  logic half_switch;
  logic new_half;
  logic new_armed;
  logic [LANES-1:0][1:0] round_header;
  logic round_clk;

  assign half_differs = |((lane_half ^ {LANES{round_half}}) & lane_used);
  assign half_all_differ = &((lane_half ^ {LANES{round_half}}) | ~lane_used);
  assign half_switch = armed && half_differs;
  assign new_half = half_switch ? !round_half : round_half;
  assign new_armed = half_switch ? half_all_differ : !half_differs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_half <= 1'b0;
      armed <= 1'b1;
      half_seeded <= 1'b0;
    end
    else if (clear) begin
      armed <= 1'b1;
      half_seeded <= 1'b0;
    end
    else if (round_open) begin
      round_half <= new_half;
      armed <= new_armed;
    end
    else if (!half_seeded && (|slot_write)) begin
      round_half <= arrival_half;
      half_seeded <= 1'b1;
    end
  end

  pmon_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (round_open),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_header <= lane_header;
  end

  // issue one pair a cycle
  logic p1_valid;
  logic p1_odd;
  logic [1:0][1:0] p1_header;
  logic p1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      read_enable <= '0;
    end
    else begin
      p1_valid <= issue && !to_wait;
      read_enable <= issue ? (pair[0] ? 4'b1100 : 4'b0011) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= 7'(pair >> 1) * 7'(DESKEW_DEPTH_100G) + 7'(read_position[ENTRY_BITS-1:0]);
    p1_odd <= pair[0];
    p1_header <= {round_header[{pair, 1'b1}], round_header[{pair, 1'b0}]};
    p1_half <= round_half;
  end

  // wait for the memories
  logic p2_valid;
  logic p2_odd;
  logic [1:0][1:0] p2_header;
  logic p2_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end
    else begin
      p2_valid <= p1_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    p2_odd <= p1_odd;
    p2_header <= p1_header;
    p2_half <= p1_half;
  end

  // register the pair
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= p2_valid && !kill;
    end
  end

  pmon_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (p2_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload[0] <= p2_odd ? bank_data[2] : bank_data[0];
    out_payload[1] <= p2_odd ? bank_data[3] : bank_data[1];
    out_header <= p2_header;
    out_half <= p2_half;
  end

endmodule
