// Alignment testbench

module pmon_alignment_tb;

  localparam int LANES = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic mode_40g = 1'b0;
  logic [15:0] am_spacing = 16'd40;
  logic [1:0] block_valid = '0;
  logic [1:0][4:0] block_lane = '0;
  logic [1:0][65:0] block_data = '0;
  logic block_half = 1'b0;
  logic [LANES-1:0] lane_locked = '1;

  logic [1:0] out_valid;
  logic [1:0][4:0] out_pcs_lane;
  logic [1:0][65:0] out_block;
  logic [1:0] out_marker;
  logic out_half;
  logic [LANES-1:0] am_locked;
  logic [LANES-1:0][4:0] lane_map;
  logic lanes_ready;
  logic lane_lost;
  logic [1:0] bip_valid;
  logic [1:0][4:0] bip_lane;
  logic [1:0][3:0] bip_count;
  logic event_half;

  pmon_alignment dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .restart     (restart),
    .mode_40g    (mode_40g),
    .am_spacing  (am_spacing),
    .block_valid (block_valid),
    .block_lane  (block_lane),
    .block_data  (block_data),
    .block_half  (block_half),
    .lane_locked (lane_locked),
    .out_valid   (out_valid),
    .out_pcs_lane(out_pcs_lane),
    .out_block   (out_block),
    .out_marker  (out_marker),
    .out_half    (out_half),
    .am_locked   (am_locked),
    .lane_map    (lane_map),
    .lanes_ready (lanes_ready),
    .lane_lost   (lane_lost),
    .bip_valid   (bip_valid),
    .bip_lane    (bip_lane),
    .bip_count   (bip_count),
    .event_half  (event_half)
  );

  always #5 clk = ~clk;

  // Markers as M0 M1 M2
  logic [23:0] marker_100g [20] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
  };
  logic [23:0] marker_40g [4] = '{24'h907647, 24'hF0C4E6, 24'hC5659B, 24'hA2793D};

  // Transmit side of each lane
  int perm [LANES];
  int phase [LANES];
  int sent [LANES];
  logic [7:0] tx_parity [LANES];
  logic [65:0] line_flip [LANES];
  logic [7:0] bip3_flip [LANES];
  int marker_damage [LANES];
  int alternate [LANES];
  int markers_sent [LANES];

  // Receive model of each lane
  typedef enum int {FIND, SECOND, LOCKED} state_t;
  state_t model_state [LANES];
  int model_remaining [LANES];
  int model_pcs [LANES];
  int model_misses [LANES];
  logic [7:0] model_parity [LANES];

  typedef struct packed {
    logic [1:0] valid;
    logic [1:0][4:0] pcs_lane;
    logic [1:0][65:0] block;
    logic [1:0] marker;
    logic [1:0] bip_valid;
    logic [1:0][3:0] bip_count;
    logic half;
  } expect_t;

  expect_t expected [int];
  int cycle = 0;
  int errors = 0;
  int outputs_checked = 0;
  int bip_total [LANES];
  int lost_count = 0;
  logic half_next = 1'b0;

  function automatic logic [7:0] parity_of(logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int n = 0; n < 8; n++) parity ^= block[8*n+2 +: 8];
    parity[3] ^= block[0];
    parity[4] ^= block[1];
    return parity;
  endfunction

  function automatic logic [65:0] marker_block(int pcs, logic [7:0] bip3);
    logic [23:0] m;
    logic [65:0] block;
    m = mode_40g ? marker_40g[pcs] : marker_100g[pcs];
    block[1:0] = 2'b01;
    block[9:2] = m[23:16];
    block[17:10] = m[15:8];
    block[25:18] = m[7:0];
    block[33:26] = bip3;
    block[41:34] = ~m[23:16];
    block[49:42] = ~m[15:8];
    block[57:50] = ~m[7:0];
    block[65:58] = ~bip3;
    return block;
  endfunction

  // Return the PCS lane whose marker the block carries, or -1
  function automatic int marker_of(logic [65:0] block);
    int lanes;
    lanes = mode_40g ? 4 : 20;
    for (int p = 0; p < lanes; p++) begin
      if (block == marker_block(p, block[33:26])) return p;
    end
    return -1;
  endfunction

  function automatic logic [65:0] next_block(int r);
    logic [65:0] block;
    logic [65:0] original;
    if ((sent[r] % int'(am_spacing)) == phase[r]) begin
      original = marker_block((alternate[r] >= 0 && markers_sent[r] % 2 == 1) ? alternate[r] : perm[r], tx_parity[r]);
      markers_sent[r]++;
      block = original;
      block[33:26] ^= bip3_flip[r];
      block[65:58] ^= bip3_flip[r];
      bip3_flip[r] = '0;
      if (marker_damage[r] > 0) begin
        block[2] ^= 1'b1;
        marker_damage[r]--;
      end
      tx_parity[r] = parity_of(original);
    end else begin
      original[65:34] = $urandom;
      original[33:2] = $urandom;
      original[1:0] = (($urandom % 2) != 0) ? 2'b01 : 2'b10;
      tx_parity[r] ^= parity_of(original);
      block = original ^ line_flip[r];
      line_flip[r] = '0;
    end
    sent[r]++;
    return block;
  endfunction

  function automatic void reset_model(int r);
    model_state[r] = FIND;
    model_remaining[r] = 0;
    model_misses[r] = 0;
  endfunction

  // Apply one block to the model and return what the outputs must show
  function automatic void model_block(int r, logic [65:0] block, int s, inout expect_t e);
    int found;
    logic at_marker;
    logic own;
    logic start;
    state_t next;
    found = marker_of(block);
    at_marker = model_state[r] != FIND && model_remaining[r] == 0;
    own = found >= 0 && found == model_pcs[r];
    start = model_state[r] == FIND || at_marker;
    next = model_state[r];
    if (model_state[r] == LOCKED && at_marker) begin
      logic [7:0] difference;
      int count;
      difference = model_parity[r] ^ block[33:26];
      count = $countones(difference);
      e.bip_valid[s] = count != 0;
      e.bip_count[s] = 4'(count);
    end
    case (model_state[r])
      FIND: if (found >= 0) next = SECOND;
      SECOND: if (at_marker) next = own ? LOCKED : FIND;
      default: begin
        if (at_marker && own) begin
          model_misses[r] = 0;
        end else if (at_marker && model_misses[r] == 3) begin
          next = FIND;
        end else if (at_marker) begin
          model_misses[r]++;
        end
      end
    endcase
    if (model_state[r] == SECOND && next == LOCKED) model_misses[r] = 0;
    e.valid[s] = next == LOCKED;
    e.pcs_lane[s] = 5'(model_pcs[r]);
    e.block[s] = block;
    e.marker[s] = at_marker;
    if (model_state[r] == FIND) model_pcs[r] = found;
    model_remaining[r] = start ? int'(am_spacing) - 1 : model_remaining[r] - 1;
    model_parity[r] = start ? parity_of(block) : model_parity[r] ^ parity_of(block);
    model_state[r] = next;
  endfunction

  // Send the next block of two receive lanes, or of one when the other is -1
  task automatic send_lanes(int lane0, int lane1);
    expect_t e;
    int pick [2];
    pick[0] = lane0;
    pick[1] = lane1;
    e = '0;
    if ((cycle % 70) == 0) half_next = ~half_next;
    e.half = half_next;
    block_half = half_next;
    block_valid = '0;
    for (int s = 0; s < 2; s++) begin
      if (pick[s] >= 0) begin
        block_valid[s] = 1'b1;
        block_lane[s] = 5'(pick[s]);
        block_data[s] = next_block(pick[s]);
        if (!restart) model_block(pick[s], block_data[s], s, e);
      end
    end
    if (restart) begin
      model_restart();
    end else begin
      expected[cycle + 2] = e;
    end
    @(posedge clk);
    #1;
    cycle++;
    block_valid = '0;
  endtask

  // Apply a restart to the model
  // The blocks of the restart cycle are ignored, and the block in the last
  // stage shows no output.
  function automatic void model_restart();
    expected.delete(cycle + 1);
    expected.delete(cycle + 2);
    for (int r = 0; r < LANES; r++) reset_model(r);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) begin
      if (restart) model_restart();
      @(posedge clk);
      #1;
      cycle++;
    end
  endtask

  task automatic run_round_robin(int cycles, int lanes);
    for (int i = 0; i < cycles; i++) begin
      int pair;
      pair = i % (lanes / 2);
      if (lanes == 4) begin
        send_lanes(2 * pair, 2 * pair + 1);
        idle(1);
      end else begin
        send_lanes(2 * pair, 2 * pair + 1);
      end
    end
  endtask

  // Compare outputs in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      expect_t e;
      e = expected.exists(cycle) ? expected[cycle] : '0;
      for (int s = 0; s < 2; s++) begin
        if (out_valid[s] !== e.valid[s] || bip_valid[s] !== e.bip_valid[s]) begin
          $error("cycle %0d slot %0d: out_valid %b bip_valid %b, expected %b %b", cycle, s,
                 out_valid[s], bip_valid[s], e.valid[s], e.bip_valid[s]);
          errors++;
        end
        if (e.valid[s]) begin
          outputs_checked++;
          if (out_pcs_lane[s] !== e.pcs_lane[s] || out_block[s] !== e.block[s] ||
              out_marker[s] !== e.marker[s] || out_half !== e.half) begin
            $error("cycle %0d slot %0d: lane %0d marker %b half %b block %h, expected %0d %b %b %h", cycle, s,
                   out_pcs_lane[s], out_marker[s], out_half, out_block[s],
                   e.pcs_lane[s], e.marker[s], e.half, e.block[s]);
            errors++;
          end
        end
        if (e.bip_valid[s] && (bip_count[s] !== e.bip_count[s] || bip_lane[s] !== e.pcs_lane[s] || event_half !== e.half)) begin
          $error("cycle %0d slot %0d: BIP count %0d lane %0d, expected %0d lane %0d", cycle, s,
                 bip_count[s], bip_lane[s], e.bip_count[s], e.pcs_lane[s]);
          errors++;
        end
        if (bip_valid[s]) bip_total[bip_lane[s]] += int'(bip_count[s]);
      end
      if (lane_lost) lost_count++;
      expected.delete(cycle);
    end
  end

  task automatic check(logic condition, string what);
    if (!condition) begin
      $error("%s: failed", what);
      errors++;
    end else begin
      $display("  %s: ok", what);
    end
  endtask

  function automatic logic map_matches(int lanes);
    for (int r = 0; r < lanes; r++) begin
      if (lane_map[r] !== 5'(perm[r])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_lanes(int lanes);
    for (int r = 0; r < LANES; r++) begin
      phase[r] = $urandom % int'(am_spacing);
      sent[r] = 0;
      tx_parity[r] = 8'($urandom);
      line_flip[r] = '0;
      bip3_flip[r] = '0;
      marker_damage[r] = 0;
      alternate[r] = -1;
      markers_sent[r] = 0;
      bip_total[r] = 0;
      reset_model(r);
    end
    begin
      int order [$];
      for (int r = 0; r < lanes; r++) order.push_back(r);
      order.shuffle();
      for (int r = 0; r < lanes; r++) perm[r] = order[r];
    end
  endtask

  initial begin
    start_lanes(20);
    $display("alignment: reset");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(2);

    $display("alignment: lock 20 lanes, markers every %0d blocks", am_spacing);
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === '1, "every lane marker locked");
    check(lanes_ready === 1'b1, "lanes ready");
    check(map_matches(20), "lane map is the permutation");
    check(lost_count == 0, "no lane lost");
    for (int p = 0; p < 20; p++) bip_total[p] = 0;

    $display("alignment: BIP errors on receive lanes 3 and 4");
    line_flip[3] = (66'd1 << 10) | (66'd1 << 23) | (66'd1 << 41);
    bip3_flip[4] = 8'h81;
    run_round_robin(1000, 20);
    idle(4);
    check(bip_total[perm[3]] == 3, $sformatf("3 BIP errors on PCS lane %0d (%0d)", perm[3], bip_total[perm[3]]));
    check(bip_total[perm[4]] == 2, $sformatf("2 BIP errors on PCS lane %0d (%0d)", perm[4], bip_total[perm[4]]));

    $display("alignment: 3 missed markers on lane 7, 4 on lane 8");
    marker_damage[7] = 3;
    marker_damage[8] = 4;
    run_round_robin(3500, 20);
    idle(4);
    check(lost_count == 1, $sformatf("one lane lost (%0d)", lost_count));
    check(am_locked === '1, "every lane locked again");
    check(lanes_ready === 1'b1, "lanes ready again");

    $display("alignment: block lock loss on lane 12");
    lane_locked[12] = 1'b0;
    reset_model(12);
    for (int i = 0; i < 30; i++) begin
      int pair;
      pair = i % 10;
      send_lanes(2 * pair == 12 ? -1 : 2 * pair, 2 * pair + 1);
    end
    idle(4);
    check(am_locked[12] === 1'b0 && lane_map[12] === 5'd31, "lane 12 not marker locked, map 31");
    check(lanes_ready === 1'b0, "lanes not ready");
    check(lost_count == 2, $sformatf("lane lost pulse (%0d)", lost_count));
    lane_locked[12] = 1'b1;
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === '1 && lanes_ready === 1'b1, "lane 12 locked again and lanes ready");

    $display("alignment: one-cycle restart with blocks of locked lanes in flight");
    run_round_robin(5, 20);
    restart = 1'b1;
    send_lanes(10, 11);
    restart = 1'b0;
    send_lanes(12, 13);
    check(am_locked === '0, "no lane marker locked right after the restart");
    for (int i = 0; i < 40; i++) begin
      run_round_robin(10, 20);
      if (am_locked !== '0) begin
        $error("a lane marker locked within one marker period of the restart: %h", am_locked);
        errors++;
        break;
      end
    end
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === '1 && lanes_ready === 1'b1, "every lane locked again after the restart");
    check(lost_count == 2, "restart counted no loss");

    $display("alignment: restart held for four cycles with traffic, as ENABLE low");
    run_round_robin(3, 20);
    restart = 1'b1;
    run_round_robin(4, 20);
    restart = 1'b0;
    check(am_locked === '0 && lanes_ready === 1'b0, "no lane locked and lanes not ready after the long restart");
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === '1 && lanes_ready === 1'b1, "every lane locked again after the long restart");
    check(lost_count == 2, "long restart counted no loss");

    $display("alignment: two receive lanes carry PCS lane %0d", perm[0]);
    restart = 1'b1;
    idle(2);
    restart = 1'b0;
    idle(1);
    start_lanes(20);
    perm[1] = perm[0];
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === '1, "every lane marker locked");
    check(lanes_ready === 1'b0, "lanes not ready, the map is no permutation");
    check(lost_count == 2, "restart counted no loss");

    $display("alignment: markers of lane 5 alternate between two PCS lanes");
    restart = 1'b1;
    idle(2);
    restart = 1'b0;
    idle(1);
    start_lanes(20);
    alternate[5] = perm[6];
    run_round_robin(1500, 20);
    idle(4);
    check(am_locked === ~20'h00020, "every lane but 5 marker locked");
    check(lanes_ready === 1'b0, "lanes not ready");

    $display("alignment: 40G, markers every 100 blocks");
    restart = 1'b1;
    mode_40g = 1'b1;
    am_spacing = 16'd100;
    idle(2);
    restart = 1'b0;
    idle(1);
    start_lanes(4);
    run_round_robin(2000, 4);
    idle(4);
    check(am_locked === 20'h0000F, "lanes 0 to 3 marker locked");
    check(lanes_ready === 1'b1, "lanes ready");
    check(map_matches(4), "lane map is the permutation");

    $display("alignment: lanes 0 and 1 at 100G, markers every 16384 blocks");
    restart = 1'b1;
    mode_40g = 1'b0;
    am_spacing = 16'd16384;
    idle(2);
    restart = 1'b0;
    idle(1);
    start_lanes(20);
    for (int i = 0; i < 2 * 16384 + 100; i++) begin
      send_lanes(0, 1);
      idle(3);
    end
    idle(4);
    check(am_locked === 20'h00003, "lanes 0 and 1 marker locked");
    check(lane_map[0] === 5'(perm[0]) && lane_map[1] === 5'(perm[1]), "lane map of lanes 0 and 1");
    check(lanes_ready === 1'b0, "lanes not ready with 18 lanes missing");

    $display("alignment: %0d output blocks compared", outputs_checked);
    if (errors != 0) begin
      $fatal(1, "alignment: FAILED with %0d errors", errors);
    end
    $display("alignment: PASSED");
    $finish;
  end

endmodule
