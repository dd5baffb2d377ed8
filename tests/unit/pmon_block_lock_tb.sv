// Block lock testbench

module pmon_block_lock_tb;

  localparam int LANES = 20;
  localparam int BLOCKS = 8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic mode_40g = 1'b0;
  logic [1:0] chunk_valid = '0;
  logic [1:0][4:0] chunk_lane = '0;
  logic [1:0][65:0] chunk_data = '0;
  logic chunk_half = 1'b0;
  logic half_next = 1'b0;

  logic [1:0] block_valid;
  logic [1:0][4:0] block_lane;
  logic [1:0][65:0] block_data;
  logic block_half;
  logic [LANES-1:0] lane_locked;
  logic [1:0] sh_error;
  logic [1:0][4:0] sh_error_lane;
  logic [1:0] lock_loss;
  logic event_half;
  logic tap_spacing_error;
  logic tap_lane_error;

  pmon_block_lock dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .restart          (restart),
    .mode_40g         (mode_40g),
    .chunk_valid      (chunk_valid),
    .chunk_lane       (chunk_lane),
    .chunk_data       (chunk_data),
    .chunk_half       (chunk_half),
    .block_valid      (block_valid),
    .block_lane       (block_lane),
    .block_data       (block_data),
    .block_half       (block_half),
    .lane_locked      (lane_locked),
    .sh_error         (sh_error),
    .sh_error_lane    (sh_error_lane),
    .lock_loss        (lock_loss),
    .event_half       (event_half),
    .tap_spacing_error(tap_spacing_error),
    .tap_lane_error   (tap_lane_error)
  );

  always #5 clk = ~clk;

  // Lane streams
  logic [65:0] stream [LANES][BLOCKS];
  int offset [LANES];
  int next_chunk [LANES];

  // Reference model of each lane
  logic [65:0] model_previous [LANES];
  logic model_previous_valid [LANES];
  int model_slip [LANES];
  logic model_locked [LANES];
  int model_headers [LANES];
  int model_invalid [LANES];
  int model_last [LANES];
  int since_reset [LANES];
  int lock_block [LANES];

  // Expected outputs by cycle
  typedef struct packed {
    logic [1:0] block_valid;
    logic [1:0][4:0] lane;
    logic [1:0][65:0] block;
    logic half;
  } block_expect_t;

  typedef struct packed {
    logic [1:0] sh_error;
    logic [1:0] lock_loss;
    logic half;
  } event_expect_t;

  block_expect_t block_expect [int];
  event_expect_t event_expect [int];
  int cycle = 0;
  int errors = 0;
  int sh_error_count [LANES];
  int loss_count [LANES];
  int blocks_checked = 0;
  int spacing_count = 0;
  int lane_error_count = 0;

  function automatic logic [65:0] make_block();
    logic [65:0] block;
    block[65:34] = $urandom;
    block[33:2] = $urandom;
    block[1:0] = (($urandom % 2) != 0) ? 2'b01 : 2'b10;
    return block;
  endfunction

  function automatic logic [65:0] chunk_of(int lane, int index);
    int position;
    int block;
    logic [131:0] pair;
    position = offset[lane] + 66 * index;
    block = position / 66;
    pair = {stream[lane][block+1], stream[lane][block]};
    return 66'(pair >> (position % 66));
  endfunction

  function automatic void reset_model_lane(int lane);
    since_reset[lane] = 0;
    model_previous_valid[lane] = 1'b0;
    model_slip[lane] = 0;
    model_locked[lane] = 1'b0;
    model_headers[lane] = 0;
    model_invalid[lane] = 0;
  endfunction

  // Apply one tap word to the model
  function automatic void model_word(logic [1:0] valid, logic [1:0][4:0] lane, logic [1:0][65:0] data, logic half);
    block_expect_t b;
    event_expect_t e;
    int limit;
    limit = mode_40g ? 4 : 20;
    b = '0;
    e = '0;
    b.half = half;
    e.half = half;
    for (int s = 0; s < 2; s++) begin
      int l;
      logic broken;
      logic [131:0] word;
      logic [65:0] candidate;
      logic header_ok;
      if (!valid[s]) continue;
      l = int'(lane[s]);
      if (l >= limit) continue;
      broken = (cycle - model_last[l] < 4);
      model_last[l] = cycle;
      if (broken) begin
        e.lock_loss[s] = model_locked[l];
        reset_model_lane(l);
        continue;
      end
      since_reset[l]++;
      word = {data[s], model_previous_valid[l] ? model_previous[l] : 66'd0};
      candidate = 66'(word >> model_slip[l]);
      header_ok = candidate[0] ^ candidate[1];
      model_previous[l] = data[s];
      model_previous_valid[l] = 1'b1;
      b.block_valid[s] = model_locked[l];
      b.lane[s] = lane[s];
      b.block[s] = candidate;
      e.sh_error[s] = model_locked[l] & ~header_ok;
      if (!model_locked[l]) begin
        if (!header_ok) begin
          model_slip[l] = (model_slip[l] + 1) % 66;
          model_headers[l] = 0;
        end else if (model_headers[l] == 63) begin
          model_locked[l] = 1'b1;
          model_headers[l] = 0;
          model_invalid[l] = 0;
          lock_block[l] = (offset[l] + 66 * (next_chunk[l] - 2) + model_slip[l]) / 66;
        end else begin
          model_headers[l]++;
        end
      end else if (!header_ok && model_invalid[l] == 64) begin
        e.lock_loss[s] = 1'b1;
        model_locked[l] = 1'b0;
        model_slip[l] = (model_slip[l] + 1) % 66;
        model_headers[l] = 0;
        model_invalid[l] = 0;
      end else if (model_headers[l] == 1023) begin
        model_headers[l] = 0;
        model_invalid[l] = 0;
      end else begin
        model_headers[l]++;
        model_invalid[l] += header_ok ? 0 : 1;
      end
    end
    block_expect[cycle + 3] = b;
    event_expect[cycle + 4] = e;
  endfunction

  // Apply a restart to the model
  // The chunks of the restart cycle are ignored. Of the chunks in flight only
  // the one leaving the last stage still shows its block, and none its events.
  function automatic void model_restart();
    for (int c = cycle + 1; c <= cycle + 3; c++) block_expect.delete(c);
    for (int c = cycle + 1; c <= cycle + 4; c++) event_expect.delete(c);
    for (int l = 0; l < LANES; l++) begin
      reset_model_lane(l);
      model_last[l] = -100;
    end
  endfunction

  // Drive one tap word
  task automatic send(logic [1:0] valid, logic [1:0][4:0] lane, logic [1:0][65:0] data);
    chunk_valid = valid;
    chunk_lane = lane;
    chunk_data = data;
    if ((cycle % 50) == 0) half_next = ~half_next;
    chunk_half = half_next;
    if (restart) begin
      model_restart();
    end else begin
      model_word(valid, lane, data, half_next);
    end
    @(posedge clk);
    #1;
    cycle++;
    chunk_valid = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      if (restart) model_restart();
      @(posedge clk);
      #1;
      cycle++;
    end
  endtask

  // Send the next chunk of two lanes, or of one when the other is -1
  task automatic send_lanes(int lane0, int lane1);
    logic [1:0] valid;
    logic [1:0][4:0] lane;
    logic [1:0][65:0] data;
    int pick [2];
    pick[0] = lane0;
    pick[1] = lane1;
    valid = '0;
    lane = '0;
    data = '0;
    for (int s = 0; s < 2; s++) begin
      if (pick[s] >= 0) begin
        valid[s] = 1'b1;
        lane[s] = 5'(pick[s]);
        data[s] = chunk_of(pick[s], next_chunk[pick[s]]);
        next_chunk[pick[s]]++;
      end
    end
    send(valid, lane, data);
  endtask

  // Round robin over the lanes of the mode, one pair a cycle
  task automatic run_round_robin(int cycles, int lanes);
    for (int i = 0; i < cycles; i++) begin
      int pair;
      pair = i % (lanes / 2);
      send_lanes(2 * pair, 2 * pair + 1);
    end
  endtask

  // Compare outputs in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      block_expect_t b;
      event_expect_t e;
      b = block_expect.exists(cycle) ? block_expect[cycle] : '0;
      e = event_expect.exists(cycle) ? event_expect[cycle] : '0;
      for (int s = 0; s < 2; s++) begin
        if (block_valid[s] !== b.block_valid[s]) begin
          $error("cycle %0d slot %0d: block_valid %b, expected %b", cycle, s, block_valid[s], b.block_valid[s]);
          errors++;
        end else if (b.block_valid[s]) begin
          blocks_checked++;
          if (block_data[s] !== b.block[s] || block_lane[s] !== b.lane[s]) begin
            $error("cycle %0d slot %0d: block %h lane %0d, expected %h lane %0d", cycle, s,
                   block_data[s], block_lane[s], b.block[s], b.lane[s]);
            errors++;
          end
        end
        if (sh_error[s] !== e.sh_error[s] || lock_loss[s] !== e.lock_loss[s]) begin
          $error("cycle %0d slot %0d: sh_error %b lock_loss %b, expected %b %b", cycle, s,
                 sh_error[s], lock_loss[s], e.sh_error[s], e.lock_loss[s]);
          errors++;
        end
        if (b.block_valid[s] && block_half !== b.half) begin
          $error("cycle %0d: block_half %b, expected %b", cycle, block_half, b.half);
          errors++;
        end
        if ((e.sh_error[s] || e.lock_loss[s]) && event_half !== e.half) begin
          $error("cycle %0d: event_half %b, expected %b", cycle, event_half, e.half);
          errors++;
        end
        if (sh_error[s]) sh_error_count[sh_error_lane[s]]++;
        if (lock_loss[s]) loss_count[sh_error_lane[s]]++;
      end
      if (tap_spacing_error) spacing_count++;
      if (tap_lane_error) lane_error_count++;
      block_expect.delete(cycle);
      event_expect.delete(cycle);
    end
  end

  // Every lock must follow 64 good headers of the lane since its last reset
  logic [LANES-1:0] locked_before = '0;
  int early_locks = 0;

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && lane_locked[l] && !locked_before[l] && since_reset[l] < 64) begin
        $error("cycle %0d: lane %0d locked after %0d chunks since its reset", cycle, l, since_reset[l]);
        errors++;
        early_locks++;
      end
    end
    locked_before = lane_locked;
  end

  task automatic expect_locked(logic [LANES-1:0] mask, string what);
    if (lane_locked !== mask) begin
      $error("%s: lane_locked %h, expected %h", what, lane_locked, mask);
      errors++;
    end else begin
      $display("  %s: lane_locked %h as expected", what, lane_locked);
    end
  endtask

  task automatic expect_count(int actual, int wanted, string what);
    if (actual != wanted) begin
      $error("%s: %0d, expected %0d", what, actual, wanted);
      errors++;
    end else begin
      $display("  %s: %0d as expected", what, actual);
    end
  endtask

  // Corrupt headers inside one window of 1024 counted after the lock
  task automatic inject(int lane, int count);
    int first;
    first = next_chunk[lane] + 20;
    if ((first - lock_block[lane] - 1) % 1024 > 1024 - count) first += count + 5;
    for (int b = first; b < first + count; b++) begin
      stream[lane][b][1:0] = stream[lane][b][0] ? 2'b11 : 2'b00;
    end
  endtask

  // Corrupt headers at window positions first to last of the next whole window
  task automatic inject_window(int lane, int first, int last);
    int window;
    window = (next_chunk[lane] + 20 - lock_block[lane] - 1 + 1023) / 1024;
    for (int h = first; h <= last; h++) begin
      int b;
      b = lock_block[lane] + 1 + 1024 * window + h;
      stream[lane][b][1:0] = stream[lane][b][0] ? 2'b11 : 2'b00;
    end
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BLOCKS; b++) stream[l][b] = make_block();
      offset[l] = $urandom % 66;
      next_chunk[l] = 0;
      model_last[l] = -100;
      sh_error_count[l] = 0;
      loss_count[l] = 0;
      reset_model_lane(l);
    end
    offset[0] = 0;
    offset[1] = 1;
    offset[2] = 65;

    $display("block lock: reset");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    $display("block lock: acquire 20 lanes from random offsets");
    run_round_robin(4000, 20);
    idle(6);
    expect_locked('1, "after acquisition");

    $display("block lock: 64 invalid headers on lane 5, 65 on lane 6, window ends on lanes 16 and 17");
    inject(5, 64);
    inject(6, 65);
    inject_window(16, 959, 1023);
    inject_window(17, 994, 1063);
    run_round_robin(26000, 20);
    idle(6);
    expect_count(sh_error_count[5], 64, "lane 5 sync header errors");
    expect_count(loss_count[5], 0, "lane 5 lock losses");
    expect_count(sh_error_count[6], 65, "lane 6 sync header errors");
    expect_count(loss_count[6], 1, "lane 6 lock losses");
    expect_count(sh_error_count[16], 65, "lane 16 sync header errors at the end of a window");
    expect_count(loss_count[16], 1, "lane 16 lock losses");
    expect_count(sh_error_count[17], 70, "lane 17 sync header errors across two windows");
    expect_count(loss_count[17], 0, "lane 17 lock losses");
    expect_locked('1, "after relock of lanes 6 and 16");

    $display("block lock: spacing violation on lane 9, same lane in both slots on lane 11");
    idle(10);
    send_lanes(8, 9);
    send_lanes(9, -1);
    idle(10);
    send_lanes(11, 11);
    idle(6);
    expect_count(spacing_count, 2, "spacing pulses");
    expect_count(loss_count[9], 1, "lane 9 lock losses");
    expect_count(loss_count[11], 1, "lane 11 lock losses");
    expect_locked(~20'h00A00, "after spacing violations");

    $display("block lock: same lane in both slots on unlocked lane 11");
    idle(10);
    send_lanes(11, 11);
    idle(6);
    expect_count(spacing_count, 3, "spacing pulses");
    expect_count(loss_count[11], 1, "lane 11 lock losses");

    $display("block lock: lane 13 three cycles apart, lane 15 four cycles apart");
    idle(10);
    send_lanes(13, 15);
    idle(2);
    send_lanes(13, -1);
    send_lanes(15, -1);
    idle(6);
    expect_count(spacing_count, 4, "spacing pulses");
    expect_count(loss_count[13], 1, "lane 13 lock losses");
    expect_count(loss_count[15], 0, "lane 15 lock losses");
    expect_locked(~20'h02A00, "after the spacing boundary");

    $display("block lock: unused lanes 20 and 31");
    send({2'b11}, {5'd31, 5'd20}, '0);
    idle(6);
    expect_count(lane_error_count, 1, "lane error pulses");

    $display("block lock: relock lanes 9, 11 and 13 from scratch");
    idle(10);
    run_round_robin(5000, 20);
    idle(6);
    expect_locked('1, "after relock");

    $display("block lock: both slots carry locked lane 3, then lane 3 relocks from scratch");
    send_lanes(3, 3);
    idle(4);
    expect_count(loss_count[3], 1, "lane 3 lock losses");
    expect_locked(~20'h00008, "after both slots carried lane 3");
    for (int i = 0; i < 63; i++) begin
      send_lanes(3, -1);
      idle(3);
    end
    expect_locked(~20'h00008, "after 63 more chunks of lane 3");
    run_round_robin(3000, 20);
    idle(6);
    expect_locked('1, "after relock of lane 3");

    $display("block lock: one-cycle restart with chunks of locked lanes in flight");
    for (int i = 0; i < 7; i++) begin
      send_lanes(2 * i, 2 * i + 1);
    end
    restart = 1'b1;
    send_lanes(14, 15);
    restart = 1'b0;
    send_lanes(16, 17);
    send_lanes(18, 19);
    expect_locked('0, "right after the restart");
    for (int i = 0; i < 63; i++) begin
      run_round_robin(10, 20);
      if (lane_locked !== '0) begin
        $error("a lane locked within 63 chunks of the restart: %h", lane_locked);
        errors++;
        break;
      end
    end
    run_round_robin(3000, 20);
    idle(6);
    expect_locked('1, "after relock from the restart");

    $display("block lock: restart held for five cycles with traffic, as ENABLE low");
    run_round_robin(3, 20);
    restart = 1'b1;
    run_round_robin(5, 20);
    restart = 1'b0;
    expect_locked('0, "right after the long restart");
    run_round_robin(3000, 20);
    idle(6);
    expect_locked('1, "after relock from the long restart");
    expect_count(early_locks, 0, "locks before 64 chunks");

    $display("block lock: restart into 40G");
    restart = 1'b1;
    mode_40g = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      reset_model_lane(l);
      model_last[l] = -100;
    end
    idle(3);
    restart = 1'b0;
    idle(5);
    expect_locked('0, "after restart");
    for (int l = 0; l < LANES; l++) begin
      expect_count(loss_count[l], (l == 3 || l == 6 || l == 9 || l == 11 || l == 13 || l == 16) ? 1 : 0, $sformatf("lane %0d losses over the run", l));
    end
    for (int i = 0; i < 1200; i++) begin
      send_lanes(2 * (i % 2), 2 * (i % 2) + 1);
      idle(1);
    end
    send_lanes(4, -1);
    idle(6);
    expect_locked(20'h0000F, "40G lanes");
    expect_count(lane_error_count, 2, "lane error pulses");

    $display("block lock: %0d blocks compared", blocks_checked);
    if (errors != 0) begin
      $fatal(1, "block lock: FAILED with %0d errors", errors);
    end
    $display("block lock: PASSED");
    $finish;
  end

endmodule
