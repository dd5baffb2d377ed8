// BER monitor smoke bench

module pmon_ber_monitor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic [1:0]  block_valid = '0;
  logic [1:0]  sh_error = '0;
  logic [19:0] ber_window = 20'd781250;
  logic [9:0]  ber_thresh = 10'd97;
  logic        hi_ber;
  logic        hi_ber_event;

  pmon_ber_monitor u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .block_valid (block_valid),
    .sh_error    (sh_error),
    .ber_window  (ber_window),
    .ber_thresh  (ber_thresh),
    .hi_ber      (hi_ber),
    .hi_ber_event(hi_ber_event)
  );

  always #1 clk = ~clk;

  // Reference model, one block at a time
  int   model_seen = 0;
  int   model_errors = 0;
  int   model_window = 781250;
  logic model_high = 1'b0;
  logic model_rise = 1'b0;
  int   break_check = 0;

  task automatic model_cycle();
    model_rise = 1'b0;
    if (int'(ber_window) != model_window) begin
      model_window = int'(ber_window);
      model_seen = 0;
      model_errors = 0;
    end
    if (restart) begin
      model_seen = 0;
      model_errors = 0;
      model_high = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      if (!block_valid[s]) continue;
      model_seen++;
      if (sh_error[s]) model_errors++;
      if (model_errors >= int'(ber_thresh)) begin
        if (!model_high) model_rise = 1'b1;
        model_high = 1'b1;
      end
      if (model_seen == int'(ber_window)) begin
        if (model_errors < int'(ber_thresh) + break_check) model_high = 1'b0;
        model_seen = 0;
        model_errors = 0;
      end
    end
  endtask

  int checks = 0;
  int failures = 0;
  int rises = 0;
  int falls = 0;

  // Drive one cycle and check the outputs after the edge
  task automatic step(logic [1:0] valid, logic [1:0] errors, logic restart_level);
    logic was_high;
    @(negedge clk);
    block_valid = valid;
    sh_error = errors & valid;
    restart = restart_level;
    was_high = model_high;
    model_cycle();
    if (was_high && !model_high) falls++;
    if (model_rise) rises++;
    @(negedge clk);
    block_valid = '0;
    sh_error = '0;
    restart = 1'b0;
    checks++;
    if (hi_ber !== model_high || hi_ber_event !== model_rise) begin
      if (failures < 10) begin
        $display("FAIL: check %0d window %0d threshold %0d: hi_ber %0d event %0d, expected %0d %0d",
                 checks, ber_window, ber_thresh, hi_ber, hi_ber_event, model_high, model_rise);
      end
      failures++;
    end
  endtask

  task automatic random_run(int window, int threshold, int cycles, int error_percent);
    ber_window = 20'(window);
    ber_thresh = 10'(threshold);
    step(2'b00, 2'b00, 1'b1);
    for (int i = 0; i < cycles; i++) begin
      logic [1:0] valid;
      logic [1:0] errors;
      valid = 2'($urandom);
      if ($urandom_range(3) != 0) valid = 2'b11;
      errors[0] = $urandom_range(99) < error_percent;
      errors[1] = $urandom_range(99) < error_percent;
      step(valid, errors, $urandom_range(499) == 0);
    end
  endtask

  initial begin
    if ($value$plusargs("break=%d", break_check)) $display("check deliberately broken");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("directed: a new window length starts a new window");
    ber_thresh = 10'd3;
    step(2'b11, 2'b11, 1'b0);
    step(2'b11, 2'b10, 1'b0);
    if (!hi_ber) begin
      $display("FAIL: hi_ber clear after three errors in the reset window");
      failures++;
    end
    ber_window = 20'd8;
    repeat (8) step(2'b11, 2'b00, 1'b0);
    if (hi_ber) begin
      $display("FAIL: hi_ber still set after a quiet shortened window");
      failures++;
    end

    $display("directed: threshold reached in the last block of a window");
    ber_window = 20'd8;
    ber_thresh = 10'd3;
    step(2'b00, 2'b00, 1'b1);
    step(2'b11, 2'b00, 1'b0);
    step(2'b11, 2'b00, 1'b0);
    step(2'b11, 2'b11, 1'b0);
    step(2'b11, 2'b10, 1'b0);
    if (!hi_ber) begin
      $display("FAIL: hi_ber clear after three errors in a window");
      failures++;
    end
    $display("directed: a quiet window clears, a restart clears");
    repeat (4) step(2'b11, 2'b00, 1'b0);
    repeat (4) step(2'b11, 2'b00, 1'b0);
    step(2'b11, 2'b11, 1'b0);
    step(2'b11, 2'b01, 1'b0);
    step(2'b00, 2'b00, 1'b1);

    $display("random: small windows and thresholds");
    for (int window = 1; window <= 9; window++) begin
      for (int threshold = 1; threshold <= 4; threshold++) begin
        random_run(window, threshold, 600, 5 + 10 * threshold / window);
      end
    end
    random_run(17, 3, 3000, 8);
    random_run(64, 5, 5000, 5);
    random_run(1000, 97, 20000, 10);

    $display("%0d checks, %0d rises, %0d falls", checks, rises, falls);
    if (rises < 20 || falls < 20) begin
      $display("FAIL: too few high BER changes");
      failures++;
    end
    if (failures != 0) begin
      $display("FAIL: %0d mismatches", failures);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
