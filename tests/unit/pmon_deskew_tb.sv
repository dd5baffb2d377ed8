// Deskew testbench

module pmon_deskew_tb;

  localparam int LANES = 20;
  parameter int DEPTH_100G = 18;
  parameter int DEPTH_40G = 36;
  localparam int MAX_ROUNDS = 8192;
  // marker period in blocks, shortened from 16384 to keep realignment quick;
  // a case whose skew needs a longer period sets its own
  int spacing = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic mode_40g = 1'b0;
  logic [1:0] in_valid = 2'b00;
  logic [1:0][4:0] in_pcs_lane = '0;
  logic [1:0][65:0] in_block = '0;
  logic [1:0] in_marker = 2'b00;
  logic in_half = 1'b0;
  logic lanes_ready = 1'b0;
  logic lane_lost = 1'b0;
  logic out_valid;
  logic [1:0][1:0] out_header;
  logic [1:0][63:0] out_payload;
  logic out_half;
  logic aligned;
  logic alignment_loss;
  logic deskew_overflow;
  logic stream_restart;

  always #1 clk = !clk;

  pmon_deskew dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .mode_40g       (mode_40g),
    .am_spacing     (16'(spacing)),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_pcs_lane    (in_pcs_lane),
    .in_block       (in_block),
    .in_marker      (in_marker),
    .in_half        (in_half),
    .lanes_ready    (lanes_ready),
    .lane_lost      (lane_lost),
    .out_valid      (out_valid),
    .out_header     (out_header),
    .out_payload    (out_payload),
    .out_half       (out_half),
    .aligned        (aligned),
    .alignment_loss (alignment_loss),
    .deskew_overflow(deskew_overflow),
    .stream_restart (stream_restart)
  );

  // block contents
  function automatic logic [31:0] mix(input int lane, input int index);
    logic [31:0] x;
    x = 32'(lane + 1) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic int data_index(input int block);
    return block - block / spacing - 1;
  endfunction

  function automatic logic [1:0] header_of(input int lane, input int index);
    return 2'(mix(lane, index) >> 7);
  endfunction

  // stream generator
  int lane_count = LANES;
  int period_x10 = 144;
  int skew [LANES];
  int next_block [LANES];
  longint next_time_x10 [LANES];
  bit dropped [LANES];
  bit bunched [LANES];
  bit generating = 1'b0;
  bit half = 1'b0;
  longint cycle = 0;
  int pending_lane [$];
  int pending_block [$];
  int burst_cycles = 0;
  int burst_step = 0;
  int arrival_cycle [LANES][MAX_ROUNDS];
  bit arrival_half [LANES][MAX_ROUNDS];

  // marker cycles by period, and blocks since the last marker
  localparam int MARKER_PERIODS = 16;
  longint marker_cycle [LANES][MARKER_PERIODS];
  int lane_blocks [LANES];

  task automatic present(input int slot, input int lane, input int block);
    int index;
    in_pcs_lane[slot] <= 5'(lane);
    if (block % spacing == 0) begin
      in_marker[slot] <= 1'b1;
      in_block[slot] <= {64'hFFFF_0000_AAAA_5555 ^ 64'(lane), 2'b10};
      lane_blocks[lane] = 0;
      if (block / spacing < MARKER_PERIODS) begin
        marker_cycle[lane][block / spacing] = cycle;
      end
    end
    else begin
      index = data_index(block);
      in_marker[slot] <= 1'b0;
      in_block[slot] <= {8'(lane), 24'(index), mix(lane, index), header_of(lane, index)};
      lane_blocks[lane]++;
      if (index < MAX_ROUNDS) begin
        arrival_cycle[lane][index] = int'(cycle);
        arrival_half[lane][index] = half;
      end
    end
  endtask

  always @(posedge clk) begin
    int lane0;
    int block0;
    cycle <= cycle + 1;
    in_valid <= 2'b00;
    in_half <= half;

    // collect the blocks due this cycle
    if (generating) begin
      for (int p = 0; p < lane_count; p++) begin
        // A bunched lane sends every odd block four cycles after the even one before it.
        if (next_time_x10[p] - ((bunched[p] && next_block[p] % 2 == 1) ? longint'(period_x10 - 40) : 0) <= cycle * 10) begin
          if (!dropped[p]) begin
            pending_lane.push_back(p);
            pending_block.push_back(next_block[p]);
          end
          next_block[p]++;
          next_time_x10[p] += longint'(period_x10);
        end
      end
    end

    // Burst two blocks a cycle into memory 0, which no tap at the line rate does.
    if (burst_cycles > 0) begin
      burst_cycles <= burst_cycles - 1;
      burst_step <= burst_step + 1;
      in_valid <= 2'b11;
      in_marker <= 2'b00;
      in_pcs_lane[0] <= 5'(4 * ((2 * burst_step) % 5));
      in_pcs_lane[1] <= 5'(4 * ((2 * burst_step + 1) % 5));
      in_block[0] <= {8'(4 * ((2 * burst_step) % 5)), 58'd0};
      in_block[1] <= {8'(4 * ((2 * burst_step + 1) % 5)), 58'd0};
    end
    else if (pending_lane.size() > 0) begin
      lane0 = pending_lane.pop_front();
      block0 = pending_block.pop_front();
      present(0, lane0, block0);
      in_valid[0] <= 1'b1;
      if (pending_lane.size() > 0 && pending_lane[0] != lane0) begin
        present(1, pending_lane.pop_front(), pending_block.pop_front());
        in_valid[1] <= 1'b1;
      end
    end
  end

  // output checker
  int errors = 0;
  int expected_pair = 0;
  int expected_round = 0;
  int expected_first = -1;
  bit new_stream = 1'b1;
  int rounds_seen = 0;
  int pairs_seen = 0;
  int loss_count = 0;
  int overflow_count = 0;
  int restart_count = 0;
  int half_switches = 0;
  bit last_half = 1'b0;
  bit restart_seen = 1'b0;
  bit half_known = 1'b0;
  bit first_on_marker = 1'b0;
  int return_blocks [LANES];

  function automatic bit round_half(input int index);
    int latest;
    bit result;
    latest = -1;
    result = 1'b0;
    for (int p = 0; p < lane_count; p++) begin
      if (arrival_cycle[p][index] > latest) begin
        latest = arrival_cycle[p][index];
        result = arrival_half[p][index];
      end
    end
    return result;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    int lane_got;
    int index_got;
    if (rst_n) begin
      if (stream_restart && !restart_seen) begin
        restart_count++;
        return_blocks = lane_blocks;
      end
      if (stream_restart) begin
        new_stream = 1'b1;
        expected_pair = 0;
        half_known = 1'b0;
      end
      restart_seen = stream_restart;
      if (alignment_loss) begin
        loss_count++;
      end
      if (deskew_overflow) begin
        overflow_count++;
      end
      if (out_valid) begin
        pairs_seen++;
        for (int s = 0; s < 2; s++) begin
          lane_got = int'(out_payload[s][63:56]);
          index_got = int'(out_payload[s][55:32]);
          if (s == 0 && expected_pair == 0 && new_stream) begin
            expected_round = index_got;
            new_stream = 1'b0;
            if (expected_first >= 0 && index_got != expected_first) begin
              fail($sformatf("first round %0d, expected %0d", index_got, expected_first));
            end
            if (first_on_marker && index_got % (spacing - 1) != 0) begin
              fail($sformatf("first round %0d does not follow a marker", index_got));
            end
          end
          if (lane_got != 2 * expected_pair + s || index_got != expected_round) begin
            fail($sformatf("slot %0d carries lane %0d block %0d, expected lane %0d block %0d",
                           s, lane_got, index_got, 2 * expected_pair + s, expected_round));
          end
          else if (out_payload[s][31:0] != mix(lane_got, index_got) || out_header[s] != header_of(lane_got, index_got)) begin
            fail($sformatf("lane %0d block %0d has a wrong payload or header", lane_got, index_got));
          end
        end
        if (expected_round < MAX_ROUNDS && out_half != round_half(expected_round)) begin
          fail($sformatf("round %0d tagged with half %0d, its latest block has %0d",
                         expected_round, out_half, round_half(expected_round)));
        end
        if (half_known && out_half != last_half) begin
          half_switches++;
        end
        half_known = 1'b1;
        last_half = out_half;
        expected_pair++;
        if (expected_pair == lane_count / 2) begin
          expected_pair = 0;
          expected_round++;
          rounds_seen++;
        end
      end
    end
  end

  // check the memory word of every block written
  int words_checked = 0;

  for (genvar m = 0; m < 4; m++) begin : g_memory_check
    always @(negedge clk) begin
      int lane;
      int word;
      int first;
      int depth;
      if (rst_n && dut.g_bank[m].u_bank.u_memory.write_enable) begin
        lane = int'(dut.g_bank[m].u_bank.u_memory.write_data[63:56]);
        word = int'(dut.g_bank[m].u_bank.u_memory.write_addr);
        depth = mode_40g ? DEPTH_40G : DEPTH_100G;
        first = mode_40g ? 0 : DEPTH_100G * (lane / 4);
        words_checked++;
        if ((mode_40g ? lane : lane % 4) != m || word < first || word >= first + depth) begin
          fail($sformatf("lane %0d written to memory %0d word %0d", lane, m, word));
        end
      end
    end
  end

  // scenario helpers
  task automatic start_stream(input int lanes, input int period, input int skews [LANES]);
    @(posedge clk);
    generating = 1'b0;
    pending_lane.delete();
    pending_block.delete();
    lane_count = lanes;
    period_x10 = period;
    for (int p = 0; p < LANES; p++) begin
      skew[p] = skews[p];
      next_block[p] = 0;
      next_time_x10[p] = (cycle + 20 + longint'(skews[p])) * 10;
      dropped[p] = 1'b0;
      bunched[p] = 1'b0;
      lane_blocks[p] = 0;
      for (int k = 0; k < MARKER_PERIODS; k++) begin
        marker_cycle[p][k] = -1;
      end
      for (int r = 0; r < MAX_ROUNDS; r++) begin
        arrival_cycle[p][r] = 0;
      end
    end
    expected_first = 0;
    new_stream = 1'b1;
    expected_pair = 0;
    half_known = 1'b0;
    generating = 1'b1;
  endtask

  task automatic pulse_restart();
    @(posedge clk);
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
  endtask

  task automatic wait_aligned(input int limit, input string phase);
    int waited;
    waited = 0;
    while (!aligned && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!aligned) begin
      fail($sformatf("%s: not aligned after %0d cycles", phase, limit));
    end
    else begin
      $display("  aligned after %0d cycles", waited);
    end
  endtask

  task automatic wait_rounds(input int rounds, input int limit);
    int target;
    int waited;
    target = rounds_seen + rounds;
    waited = 0;
    while (rounds_seen < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rounds_seen < target) begin
      fail($sformatf("only %0d of %0d rounds after %0d cycles", rounds - (target - rounds_seen), rounds, limit));
    end
  endtask

  task automatic expect_counts(input string phase, input int losses, input int overflows);
    if (loss_count != losses || overflow_count != overflows) begin
      fail($sformatf("%s: %0d alignment losses and %0d overflows, expected %0d and %0d",
                     phase, loss_count, overflow_count, losses, overflows));
    end
  endtask

  // Report the first lane whose buffer is full, so that a failing run names its cause.
  bit watch_full = 1'b0;
  int full_lane = -1;

  always @(negedge clk) begin
    if (watch_full && full_lane < 0) begin
      for (int s = 0; s < 2; s++) begin
        if (dut.slot_block[s] && !dut.slot_write[s]) begin
          full_lane = int'(dut.arrival_lane[s]);
          $display("  buffer full on lane %0d at cycle %0d", full_lane, cycle);
        end
      end
      if (dut.queue_overflow) begin
        $display("  write queue overflow at cycle %0d", cycle);
      end
    end
  end

  // Worst case of 180 ns (202.5 cycles) of skew. The early lane ends its blocks on chunk
  // boundaries and sends every odd chunk four cycles after the one before, the tap's minimum,
  // so that block comes a period less four cycles early. The late lane ends its blocks one bit
  // into a chunk, so each completes 65/66 of a period later still. Delays are in tenths of a cycle.
  task automatic worst_skew(input string name, input bit forty, input int period, input int early, input int late);
    int skews [LANES];
    int lanes;
    int late_x10;
    int losses;
    int overflows;
    lanes = forty ? 4 : LANES;
    late_x10 = 2025 + (period * 65 + 33) / 66;
    $display("%s: early lane %0d bunched, lane %0d %0d.%0d cycles late", name, early, late, late_x10 / 10,
             late_x10 % 10);
    for (int p = 0; p < LANES; p++) begin
      skews[p] = 1 + (p * 47) % (late_x10 / 10 - 1);
    end
    skews[early] = 0;
    skews[late] = late_x10 / 10;

    // change the mode with the restart, as a CTRL write does
    @(posedge clk);
    mode_40g <= forty;
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    start_stream(lanes, period, skews);
    next_time_x10[late] += longint'(late_x10 % 10);
    bunched[early] = 1'b1;
    overflows = overflow_count;
    full_lane = -1;
    watch_full = 1'b1;
    wait_aligned(4000, name);
    losses = loss_count;
    wait_rounds(lanes == LANES ? 200 : 400, 8000);
    watch_full = 1'b0;

    // measure the skew that the stream really had
    begin
      int behind;
      int spare;
      int depth;
      depth = forty ? DEPTH_40G : DEPTH_100G;
      behind = 0;
      spare = 1000000;
      for (int i = 20; i < 150; i++) begin
        if (arrival_cycle[late][i] - arrival_cycle[early][i] > behind) begin
          behind = arrival_cycle[late][i] - arrival_cycle[early][i];
        end
        if (arrival_cycle[early][i + depth] - arrival_cycle[late][i] < spare) begin
          spare = arrival_cycle[early][i + depth] - arrival_cycle[late][i];
        end
      end
      $display("  lane %0d up to %0d cycles behind lane %0d, whose block %0d entries later came %0d cycles after it or more",
               late, behind, early, depth, spare);
    end
    if (!aligned || loss_count != losses || overflow_count != overflows) begin
      fail($sformatf("%s: lost alignment %0d times with %0d queue overflows, buffer full on lane %0d", name,
                     loss_count - losses, overflow_count - overflows, full_lane));
    end
  endtask

  // lanes that have sent their marker of a period
  function automatic int marked(input int period);
    int count;
    count = 0;
    for (int p = 0; p < lane_count; p++) begin
      if (marker_cycle[p][period] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // first lane to send its marker of a period after a cycle
  function automatic int first_marker(input int period, input longint after);
    int first;
    first = -1;
    for (int p = 0; p < lane_count; p++) begin
      if (marker_cycle[p][period] > after && (first < 0 || marker_cycle[p][period] < marker_cycle[first][period])) begin
        first = p;
      end
    end
    return first;
  endfunction

  // cycles between the first and the last marker of a period
  function automatic longint marker_spread(input int period);
    longint earliest;
    longint latest;
    earliest = marker_cycle[0][period];
    latest = earliest;
    for (int p = 1; p < lane_count; p++) begin
      earliest = marker_cycle[p][period] < earliest ? marker_cycle[p][period] : earliest;
      latest = marker_cycle[p][period] > latest ? marker_cycle[p][period] : latest;
    end
    return latest - earliest;
  endfunction

  // Take the deskew to wait with lanes_ready low, in a mode and at a marker period, and start a
  // fresh stream whose first round must follow a marker.
  task automatic wait_with_stream(input bit forty, input int marker_spacing, input int skews [LANES]);
    @(posedge clk);
    mode_40g <= forty;
    lanes_ready <= 1'b0;
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    spacing = marker_spacing;
    start_stream(forty ? 4 : LANES, forty ? 72 : 144, skews);
    expected_first = -1;
    first_on_marker = 1'b1;
  endtask

  // Lane early's markers lead lane late's by lead_x10 tenths of a cycle, and the other lanes'
  // come up to spread cycles before lane late's. A split start raises lanes_ready between lane
  // early's marker of period 1 and the others', so that lane early starts a period after them.
  // Otherwise lanes_ready rises after every marker of period 1 and all lanes start on period 2.
  task automatic marker_start(input string name, input bit forty, input int marker_spacing, input bit split,
                              input int early, input int late, input int lead_x10, input int spread);
    int skews [LANES];
    int depth;
    int limit;
    int errors_before;
    int restarts;
    int losses;
    int overflows;
    int returns;
    int first;
    int return_at;
    bit fills;
    longint rise;

    $display("%s: markers %0d blocks apart, lane %0d %0d.%0d cycles ahead of lane %0d, %s start", name,
             marker_spacing, early, lead_x10 / 10, lead_x10 % 10, late, split ? "split" : "one-period");
    errors_before = errors;
    depth = forty ? DEPTH_40G : DEPTH_100G;
    limit = marker_spacing * (forty ? 72 : 144) / 4;
    fills = split && marker_spacing / 2 > depth;
    return_at = fills ? depth + 1 : marker_spacing / 2;

    // spread the markers
    for (int p = 0; p < LANES; p++) begin
      skews[p] = lead_x10 / 10 - 1 - (p * 7) % spread;
    end
    skews[early] = 0;
    skews[late] = lead_x10 / 10;
    wait_with_stream(forty, marker_spacing, skews);
    next_time_x10[late] += longint'(lead_x10 % 10);
    full_lane = -1;
    watch_full = 1'b1;

    // wait for the gap
    while (marker_cycle[early][1] < 0) begin
      @(posedge clk);
    end
    if (split) begin
      repeat ((lead_x10 / 10 - spread) / 2) @(posedge clk);
    end
    else begin
      while (marked(1) < lane_count) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
    end
    if (split ? marked(1) != 1 : marker_cycle[early][2] >= 0) begin
      fail($sformatf("%s: lanes_ready rises outside the gap between markers", name));
    end

    // raise lanes_ready
    restarts = restart_count;
    losses = loss_count;
    overflows = overflow_count;
    rise = cycle;
    lanes_ready <= 1'b1;
    wait_aligned(limit, name);
    returns = restart_count - restarts;
    $display("  lanes_ready %0d cycles after lane %0d's marker, markers of period 1 within %0d cycles, %0d returns to wait, limit %0d cycles",
             rise - marker_cycle[early][1], early, marker_spread(1), returns, limit);

    // check the return to wait
    if (returns != (split ? 1 : 0)) begin
      fail($sformatf("%s: %0d returns to wait, expected %0d", name, returns, split ? 1 : 0));
    end
    if (split && returns == 1) begin
      first = first_marker(1, rise);
      $display("  returned to wait after %0d blocks of lane %0d, the first to start", return_blocks[first], first);
      if (return_blocks[first] != return_at) begin
        fail($sformatf("%s: returned to wait after %0d blocks of lane %0d, expected %0d", name,
                       return_blocks[first], first, return_at));
      end
    end
    if ((full_lane >= 0) != fills) begin
      fail($sformatf("%s: buffer full on lane %0d, expected %s", name, full_lane, fills ? "a full buffer" : "none"));
    end

    // read rounds across markers
    wait_rounds(2 * marker_spacing + 20, (2 * marker_spacing + 20) * 30 + 1000);
    watch_full = 1'b0;
    first_on_marker = 1'b0;
    if (!aligned) begin
      fail($sformatf("%s: did not stay aligned", name));
    end
    expect_counts(name, losses, overflows);
    if (errors > errors_before) begin
      $display("  %0d errors in %s", errors - errors_before, name);
    end
  endtask

  // Lose lock in start once half the lanes have started, by a lane_lost pulse or by lanes_ready
  // falling until the markers of that period have passed. The markers spread over five block
  // periods at a period of 16, so a start again right after the pulse splits the lanes.
  task automatic start_loss(input string name, input bit by_ready);
    int skews [LANES];
    int limit;
    int errors_before;
    int restarts;
    int losses;
    int overflows;
    int started;
    int returns;

    $display("%s", name);
    errors_before = errors;
    limit = 16 * 144 / 4;
    for (int p = 0; p < LANES; p++) begin
      skews[p] = 10 + (p * 29) % 70;
    end
    wait_with_stream(1'b0, 16, skews);

    // start on period 2
    while (marked(1) < lane_count) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    lanes_ready <= 1'b1;

    // lose lock with half the lanes started
    while (marked(2) < lane_count / 2) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    started = $countones(dut.started);
    restarts = restart_count;
    losses = loss_count;
    overflows = overflow_count;
    @(posedge clk);
    if (by_ready) begin
      lanes_ready <= 1'b0;
    end
    else begin
      lane_lost <= 1'b1;
      @(posedge clk);
      lane_lost <= 1'b0;
    end
    repeat (4) @(posedge clk);
    $display("  %s with %0d of %0d lanes started", by_ready ? "lanes_ready fell" : "lane lost", started, lane_count);
    if (started == 0 || started == lane_count || aligned || restart_count != restarts + 1) begin
      fail($sformatf("%s: no return to wait from start with %0d lanes started", name, started));
    end

    // raise lanes_ready after the markers
    if (by_ready) begin
      while (marked(2) < lane_count) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
      lanes_ready <= 1'b1;
    end
    wait_aligned(limit, name);
    wait_rounds(52, 2000);
    returns = restart_count - restarts;
    $display("  %0d returns to wait", returns);

    // The lane_lost pulse restarts between the markers of period 2, so one more return follows.
    if (returns != (by_ready ? 1 : 2)) begin
      fail($sformatf("%s: %0d returns to wait, expected %0d", name, returns, by_ready ? 1 : 2));
    end
    first_on_marker = 1'b0;
    if (!aligned) begin
      fail($sformatf("%s: did not stay aligned", name));
    end
    expect_counts(name, losses, overflows);
    if (errors > errors_before) begin
      $display("  %0d errors in %s", errors - errors_before, name);
    end
  endtask

  // scenarios
  initial begin
    int skews [LANES];
    int start_pairs;
    int start_cycle;
    int restarts_before;
    string only_case;
    bit ran;

    if (!$value$plusargs("case=%s", only_case)) begin
      only_case = "all";
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    lanes_ready <= 1'b1;

    // +case=NAME runs one group of scenarios alone
    if (only_case == "all") begin
      // align 20 lanes with up to 180 ns of skew
      $display("100G: 20 lanes, skew up to 202 cycles, tick mid-stream");
      for (int p = 0; p < LANES; p++) begin
        skews[p] = (p * 83 + 41) % 190;
      end
      skews[13] = 202;
      skews[6] = 0;
      start_stream(20, 144, skews);
      wait_aligned(4000, "100G");
      wait_rounds(40, 4000);
      $display("  tick at cycle %0d", cycle);
      half = !half;
      wait_rounds(80, 4000);
      $display("  %0d rounds, %0d half switches", rounds_seen, half_switches);
      if (half_switches != 1) begin
        fail($sformatf("stream switched half %0d times", half_switches));
      end
      expect_counts("100G", 0, 0);

      // lose a lane
      $display("100G: lane lost");
      restarts_before = restart_count;
      @(posedge clk);
      lane_lost <= 1'b1;
      @(posedge clk);
      lane_lost <= 1'b0;
      repeat (4) @(posedge clk);
      if (aligned || restart_count != restarts_before + 1) begin
        fail("lane loss did not leave the aligned state with one stream restart");
      end
      expected_first = -1;
      wait_aligned(6000, "lane lost");
      wait_rounds(30, 3000);
      expect_counts("lane lost", 1, 0);

      // starve one lane until the others overflow their buffers
      $display("100G: lane 7 stops, buffers overflow");
      dropped[7] = 1'b1;
      repeat (400) @(posedge clk);
      if (aligned) begin
        fail("buffer overflow did not leave the aligned state");
      end
      dropped[7] = 1'b0;
      expect_counts("buffer overflow", 2, 0);
      wait_aligned(6000, "after buffer overflow");
      wait_rounds(30, 3000);

      // overfill the write queue of memory 0
      $display("100G: write queue overflow");
      @(posedge clk);
      burst_step <= 0;
      burst_cycles <= 6;
      repeat (10) @(posedge clk);
      expect_counts("queue overflow", 3, 1);
      if (aligned) begin
        fail("queue overflow did not leave the aligned state");
      end
      wait_aligned(6000, "after queue overflow");
      wait_rounds(30, 3000);

      // restart without counting
      $display("100G: restart");
      restarts_before = restart_count;
      pulse_restart();
      repeat (4) @(posedge clk);
      if (aligned || restart_count != restarts_before + 1) begin
        fail("restart did not clear the deskew with one stream restart");
      end
      wait_aligned(6000, "after restart");
      wait_rounds(30, 3000);
      expect_counts("restart", 3, 1);

      // Lane 13 is 180 ns late and its blocks complete 14 cycles later still,
      // at the end of their chunks. Lane 6 is first and sends its chunks in
      // pairs four cycles apart, so every odd block comes about 10 cycles early.
      $display("100G: 180 ns of skew with late blocks and bunched chunks");
      pulse_restart();
      for (int p = 0; p < LANES; p++) begin
        skews[p] = 10 + (p * 53) % 180;
      end
      skews[6] = 0;
      skews[13] = 203 + 14;
      start_stream(20, 144, skews);
      bunched[6] = 1'b1;
      wait_aligned(4000, "180 ns");
      wait_rounds(150, 4000);
      if (!aligned) begin
        fail("180 ns of skew did not stay aligned");
      end
      expect_counts("180 ns", 3, 1);

      // skew beyond the buffer never aligns and counts nothing
      $display("100G: 300 cycles of skew");
      pulse_restart();
      skews[13] = 300;
      start_stream(20, 144, skews);
      for (int c = 0; c < 4000; c++) begin
        @(posedge clk);
        if (aligned || out_valid) begin
          fail("300 cycles of skew aligned");
          break;
        end
      end
      expect_counts("excess skew", 3, 1);

      // Make lane 0 the last of every round and fourth in its write queue, so the round must wait for the queue.
      $display("100G: latest lane behind a full write queue");
      pulse_restart();
      for (int p = 0; p < LANES; p++) begin
        skews[p] = (p * 7) % 100;
      end
      skews[4] = 150;
      skews[8] = 150;
      skews[12] = 150;
      skews[16] = 150;
      skews[0] = 151;
      start_stream(20, 144, skews);
      wait_aligned(3000, "queued lane");
      wait_rounds(60, 3000);
      expect_counts("queued lane", 3, 1);

      // 40G with four lanes
      $display("40G: 4 lanes, skew up to 200 cycles, tick mid-stream");
      @(posedge clk);
      mode_40g <= 1'b1;
      restart <= 1'b1;
      @(posedge clk);
      restart <= 1'b0;
      half_switches = 0;
      skews[0] = 120;
      skews[1] = 0;
      skews[2] = 200;
      skews[3] = 57;
      start_stream(4, 72, skews);
      wait_aligned(3000, "40G");
      wait_rounds(100, 3000);
      $display("  tick at cycle %0d", cycle);
      half = !half;
      wait_rounds(100, 3000);
      $display("  %0d rounds, %0d half switches", rounds_seen, half_switches);
      if (half_switches != 1) begin
        fail($sformatf("stream switched half %0d times", half_switches));
      end
      expect_counts("40G", 3, 1);

      // Lane 2 is 240 cycles late at 40G, about 33 block periods. The deskew
      // holds lanes on one marker period only for skews under half a period,
      // so this case runs with markers 128 blocks apart.
      $display("40G: 240 cycles of skew with bunched chunks, markers 128 blocks apart");
      pulse_restart();
      spacing = 128;
      skews[0] = 40;
      skews[1] = 0;
      skews[2] = 240;
      skews[3] = 100;
      start_stream(4, 72, skews);
      bunched[1] = 1'b1;
      wait_aligned(3000, "40G 240 cycles");
      wait_rounds(300, 3000);
      if (!aligned) begin
        fail("40G with 240 cycles of skew did not stay aligned");
      end
      expect_counts("40G 240 cycles", 3, 1);
      spacing = 64;

      // two blocks every cycle, so that rounds follow back to back across both tag rows of a lane
      $display("40G: sustained two blocks a cycle");
      pulse_restart();
      skews[0] = 3;
      skews[1] = 0;
      skews[2] = 5;
      skews[3] = 1;
      start_stream(4, 20, skews);
      wait_aligned(3000, "40G sustained");
      wait_rounds(20, 1000);
      start_pairs = pairs_seen;
      start_cycle = int'(cycle);
      wait_rounds(400, 3000);
      $display("  %0d pairs in %0d cycles", pairs_seen - start_pairs, int'(cycle) - start_cycle);
      if ((pairs_seen - start_pairs) * 100 < (int'(cycle) - start_cycle) * 98) begin
        fail("the deskew does not keep up with two blocks a cycle at 40G");
      end
      expect_counts("40G sustained", 3, 1);

      // Four lanes that share two slots come in consecutive cycles, which the
      // entry lookup must forward.
      $display("40G: one lane in consecutive cycles");
      pulse_restart();
      start_stream(4, 12, skews);
      wait_aligned(3000, "40G dense");
      wait_rounds(300, 3000);
      expect_counts("40G dense", 3, 1);

      // two blocks every cycle
      $display("100G: sustained two blocks a cycle");
      @(posedge clk);
      mode_40g <= 1'b0;
      restart <= 1'b1;
      @(posedge clk);
      restart <= 1'b0;
      for (int p = 0; p < LANES; p++) begin
        skews[p] = p / 2 + 3 * (p % 3);
      end
      start_stream(20, 100, skews);
      wait_aligned(3000, "sustained");
      wait_rounds(20, 1000);
      start_pairs = pairs_seen;
      start_cycle = int'(cycle);
      wait_rounds(200, 3000);
      $display("  %0d pairs in %0d cycles", pairs_seen - start_pairs, int'(cycle) - start_cycle);
      if ((pairs_seen - start_pairs) * 100 < (int'(cycle) - start_cycle) * 98) begin
        fail("the deskew does not keep up with two blocks a cycle");
      end
      expect_counts("sustained", 3, 1);
    end

    ran = only_case == "all";
    if (only_case == "all" || only_case == "worst" || only_case == "worst_100g") begin
      ran = 1'b1;
      worst_skew("100G worst 180 ns", 1'b0, 144, 19, 0);
      worst_skew("100G worst 180 ns, late lane in the early lane's memory", 1'b0, 144, 19, 15);
    end
    if (only_case == "all" || only_case == "worst" || only_case == "worst_40g") begin
      ran = 1'b1;
      worst_skew("40G worst 180 ns", 1'b1, 72, 3, 0);
    end

    // split starts and starts on one period
    if (only_case == "all" || only_case == "split") begin
      ran = 1'b1;
      marker_start("100G split start", 1'b0, 16, 1'b1, 5, 17, 576, 3);
      marker_start("40G split start", 1'b1, 16, 1'b1, 2, 0, 288, 3);
      marker_start("40G split start, longer period", 1'b1, 32, 1'b1, 2, 0, 288, 3);
      marker_start("100G split start, long period", 1'b0, 256, 1'b1, 5, 17, 576, 3);
    end
    if (only_case == "all" || only_case == "skew_limit") begin
      ran = 1'b1;
      marker_start("100G largest skew, one period", 1'b0, 16, 1'b0, 11, 2, 1008, 40);
      marker_start("100G largest skew, split", 1'b0, 16, 1'b1, 11, 2, 1008, 40);
    end
    if (only_case == "all" || only_case == "start_loss") begin
      ran = 1'b1;
      start_loss("100G: lane lost in start", 1'b0);
      start_loss("100G: lanes_ready falls in start", 1'b1);
    end
    if (!ran) begin
      fail($sformatf("no scenario named %s", only_case));
    end

    if (errors == 0) begin
      $display("PASS pmon_deskew_tb: %0d rounds and %0d memory words checked", rounds_seen, words_checked);
    end
    else begin
      $display("FAIL pmon_deskew_tb: %0d errors", errors);
      $fatal(1, "deskew smoke test failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("FAIL pmon_deskew_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
