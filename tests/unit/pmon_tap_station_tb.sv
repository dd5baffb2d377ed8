// Tap station testbench

module pmon_tap_station_tb;
  import pmon_pkg::*;

  localparam int WORDS = 2000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [TAP_BITS-1:0]  tap_pin = '0;
  logic                 tick = 1'b0;
  logic [LANE_BITS-1:0] lane;

  logic [TAP_BITS-1:0]  pin_history [$];
  logic                 tick_history [$];
  logic                 reset_history [$];
  int                   errors = 0;
  int                   checked = 0;

  pmon_tap_station dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .tap_pin(tap_pin),
    .tick   (tick),
    .lane   (lane)
  );

  // core clock, 889 ps
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // make a random tap word
  function automatic logic [TAP_BITS-1:0] random_word();
    logic [TAP_BITS-1:0] word;
    for (int i = 0; i < TAP_BITS; i += 32) begin
      word[i +: 32] = $urandom();
    end
    return word;
  endfunction

  // expected lane: pin of two edges ago, tick of one edge ago
  task automatic check_lane();
    logic [LANE_BITS-1:0] expected;
    int last;
    last = pin_history.size() - 1;
    if (last < 2) return;
    expected = {tick_history[last - 1], pin_history[last - 2]};
    if (!reset_history[last - 2] || !reset_history[last - 1] || !reset_history[last]) begin
      if (lane[SLOT_BITS - 1] || lane[2 * SLOT_BITS - 1] || lane[FEC_LSB] || lane[TICK_BIT]) begin
        $display("FAIL: edge %0d valid or tick bit set in reset, lane %h", last, lane);
        errors++;
      end
      return;
    end
    if (lane !== expected) begin
      if (errors < 5) $display("FAIL: edge %0d lane %h expected %h", last, lane, expected);
      errors++;
    end
    checked++;
  endtask

  initial begin
    $display("tap station: start");
    repeat (4) @(posedge clk);
    for (int n = 0; n < WORDS; n++) begin
      @(posedge clk);
      pin_history.push_back(tap_pin);
      tick_history.push_back(tick);
      reset_history.push_back(rst_n);
      #100;
      check_lane();
      rst_n = !(n >= 1000 && n < 1010) && n >= 5;
      tap_pin = random_word();
      tick = ($urandom_range(0, 7) == 0);
      if (n % 500 == 0) $display("tap station: %0d words sent, %0d checked", n, checked);
    end
    if (checked < WORDS - 40) begin
      $display("FAIL: only %0d words checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: tap station, %0d words with three-cycle latency", checked);
    end else begin
      $display("FAIL: tap station, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
