// Slice smoke test: chain, FEC counters, ticks and the drain guard

module pmon_slice_tb;
  import pmon_pkg::*;

  localparam logic [2:0] ID = 3'd5;

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk = ~clk;

  logic [LANE_BITS-1:0] tap_in = '0;
  logic [FT_BITS-1:0]   ft_in = '0;
  logic [FT_BITS-1:0]   ft_out;
  logic [REQ_BITS-1:0]  reg_req_in = '0;
  logic [RSP_BITS-1:0]  reg_rsp_out;
  logic [REQ_BITS-1:0]  reg_req_out;
  logic [RSP_BITS-1:0]  reg_rsp_in = '0;
  logic [2:0]           alarm_out;
  logic [3:0]           scan_out;

  pmon_slice dut (
    .clk_core   (clk),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in),
    .ft_in      (ft_in),
    .ft_out     (ft_out),
    .reg_req_in (reg_req_in),
    .reg_rsp_out(reg_rsp_out),
    .reg_req_out(reg_req_out),
    .reg_rsp_in (reg_rsp_in),
    .slice_id   (ID),
    .alarm_out  (alarm_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  logic seq = 1'b0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR: %s = %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // one chain access, returns the response and its latency from reg_req_in
  task automatic access(input logic [2:0] slice, input logic [1:0] op, input logic [7:0] addr,
                        input logic [31:0] wdata, output logic [RSP_BITS-1:0] rsp, output int cycles);
    seq = ~seq;
    @(negedge clk);
    reg_req_in = {wdata, addr, op, slice, seq, 1'b1};
    @(negedge clk);
    reg_req_in = '0;
    cycles = 1;
    while (reg_rsp_out[0] !== 1'b1 && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    rsp = reg_rsp_out;
    if (cycles >= 2000) begin
      $display("ERROR: no response to op %0d addr %h", op, addr);
      errors++;
    end
    else if (rsp[1] !== seq) begin
      $display("ERROR: response seq %b, expected %b", rsp[1], seq);
      errors++;
    end
    @(negedge clk);
    if (reg_rsp_out[0] !== 1'b0) begin
      $display("ERROR: response longer than one cycle");
      errors++;
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [RSP_BITS-1:0] rsp;
    int cycles;
    access(ID, OP_REG_READ, addr, 32'd0, rsp, cycles);
    data = rsp[34:3];
    if (cycles < 4 || cycles > 8) begin
      $display("ERROR: register read answered after %0d cycles", cycles);
      errors++;
    end
    check("register error bit", 64'(rsp[2]), 64'd0);
    check("register interval", 64'(rsp[82:67]), 64'd0);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [RSP_BITS-1:0] rsp;
    int cycles;
    access(ID, OP_REG_WRITE, addr, data, rsp, cycles);
    if (cycles < 4 || cycles > 8) begin
      $display("ERROR: register write answered after %0d cycles", cycles);
      errors++;
    end
  endtask

  task automatic counter_read(input int counter, input logic live, output logic [63:0] value,
                              output logic [15:0] interval, output int cycles);
    logic [RSP_BITS-1:0] rsp;
    access(ID, OP_COUNTER_READ, {live, 7'(counter)}, 32'd0, rsp, cycles);
    value = rsp[66:3];
    interval = rsp[82:67];
  endtask

  // reference counts by half
  logic [63:0] model [2][COUNTERS];
  logic        model_half = 1'b0;

  task automatic clear_half(input logic half);
    for (int c = 0; c < COUNTERS; c++) begin
      model[half][c] = 64'd0;
    end
  endtask

  // one tap word with an FEC report, and a tick when asked
  task automatic send_fec(input logic [3:0] corrected, input logic uncorrectable,
                          input logic [15:0] lanes, input logic with_tick, input logic counted);
    @(negedge clk);
    tap_in = '0;
    tap_in[144] = 1'b1;
    tap_in[148:145] = corrected;
    tap_in[149] = uncorrectable;
    tap_in[165:150] = lanes;
    tap_in[166] = with_tick;
    if (with_tick) begin
      model_half = ~model_half;
      clear_half(model_half);
    end
    if (counted) begin
      model[model_half][C_FEC_CODEWORDS] += 1;
      if (uncorrectable) begin
        model[model_half][C_FEC_UNCORRECTABLE] += 1;
      end
      else begin
        model[model_half][C_FEC_CORRECTED_SYMBOLS] += 64'(corrected);
        model[model_half][C_FEC_HIST_FIRST + int'(corrected)] += 1;
      end
      for (int i = 0; i < 4; i++) begin
        model[model_half][C_FEC_LANE_SYMBOLS_FIRST + i] += 64'(lanes[4*i +: 4]);
      end
    end
  endtask

  task automatic tap_idle(input int cycles);
    @(negedge clk);
    tap_in = '0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_tick(input logic accepted);
    @(negedge clk);
    tap_in = '0;
    tap_in[166] = 1'b1;
    if (accepted) begin
      model_half = ~model_half;
      clear_half(model_half);
    end
    @(negedge clk);
    tap_in = '0;
  endtask

  // compare every FEC counter of one half
  task automatic check_fec(input logic live, input logic [15:0] want_interval);
    logic [63:0] value;
    logic [15:0] interval;
    int cycles;
    logic half;
    half = live ? model_half : ~model_half;
    for (int c = C_FEC_CODEWORDS; c < C_BIP_ERRORS_FIRST; c++) begin
      counter_read(c, live, value, interval, cycles);
      if (value !== model[half][c]) begin
        $display("ERROR: counter %0d (live %b) = %0d, expected %0d", c, live, value, model[half][c]);
        errors++;
      end
      check("counter interval", 64'(interval), 64'(want_interval));
    end
  endtask

  // count restart cycles
  int restart_cycles = 0;

  always @(posedge clk) begin
    if (dut.restart === 1'b1) begin
      restart_cycles++;
    end
  end

  logic [31:0] data;
  logic [63:0] value;
  logic [15:0] interval;
  logic [RSP_BITS-1:0] rsp;
  int cycles;

  initial begin
    clear_half(1'b0);
    clear_half(1'b1);
    $display("slice test: %0d counter banks", COUNTER_BANKS);

    // alarms are set in reset
    repeat (6) @(negedge clk);
    check("alarms in reset", 64'(alarm_out), 64'd7);
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk);

    $display("step: feedthrough and scan");
    ft_in = {8{63'h1234_5678_9abc_def0}};
    #1;
    check("feedthrough", 64'(ft_out[500:437]), 64'(ft_in[500:437]));
    check("scan_out", 64'(scan_out), 64'd0);

    $display("step: register reset values");
    reg_read(R_ID, data);
    check("ID", 64'(data), 64'h534C0005);
    reg_read(R_CTRL, data);
    check("CTRL", 64'(data), 64'd2);
    reg_read(R_AM_SPACING, data);
    check("AM_SPACING", 64'(data), 64'd16384);
    reg_read(R_BER_WINDOW, data);
    check("BER_WINDOW", 64'(data), 64'd781250);
    reg_read(R_BER_THRESH, data);
    check("BER_THRESH", 64'(data), 64'd97);
    reg_read(R_MAX_LEN, data);
    check("MAX_LEN", 64'(data), 64'd1518);
    reg_read(R_INTERVAL, data);
    check("INTERVAL", 64'(data), 64'd0);
    reg_read(R_STICKY, data);
    check("STICKY", 64'(data), 64'd0);
    reg_read(R_STATUS, data);
    check("STATUS", 64'(data), 64'd0);
    reg_read(8'h07, data);
    check("unlisted register", 64'(data), 64'd0);
    check("alarms after reset", 64'(alarm_out), 64'd3);

    $display("step: register writes");
    reg_write(R_MAX_LEN, 32'hABCD_1234);
    reg_read(R_MAX_LEN, data);
    check("MAX_LEN written", 64'(data), 64'h1234);
    reg_write(R_BER_THRESH, 32'hFFFF_FFFF);
    reg_read(R_BER_THRESH, data);
    check("BER_THRESH written", 64'(data), 64'h3FF);
    reg_write(R_ID, 32'h0);
    reg_read(R_ID, data);
    check("ID after write", 64'(data), 64'h534C0005);

    $display("step: reserved op, other slices, chain merge");
    access(ID, 2'd3, 8'h00, 32'd0, rsp, cycles);
    check("reserved op error", 64'(rsp[2]), 64'd1);
    @(negedge clk);
    reg_req_in = {32'd0, R_ID, OP_REG_READ, 3'd2, 1'b0, 1'b1};
    @(negedge clk);
    check("request passed south", 64'(reg_req_out), 64'({32'd0, R_ID, OP_REG_READ, 3'd2, 1'b0, 1'b1}));
    reg_req_in = '0;
    repeat (12) begin
      @(negedge clk);
      if (reg_rsp_out[0] !== 1'b0) begin
        $display("ERROR: answered a request for another slice");
        errors++;
      end
    end
    reg_rsp_in = {16'hBEEF, 64'h1, 1'b0, 1'b1, 1'b1};
    @(negedge clk);
    reg_rsp_in = '0;
    check("response from below", 64'(reg_rsp_out[82:67]), 64'hBEEF);

    $display("step: mode change restarts for one cycle");
    restart_cycles = 0;
    reg_write(R_CTRL, 32'd3);
    reg_write(R_CTRL, 32'd3);
    reg_read(R_CTRL, data);
    check("CTRL 40G", 64'(data), 64'd3);
    check("restart cycles after a mode change", 64'(restart_cycles), 64'd1);
    check("alarms at 40G", 64'(alarm_out), 64'd3);

    $display("step: FEC reports at full rate");
    for (int i = 0; i < 3000; i++) begin
      send_fec(4'($urandom), ($urandom_range(0, 9) == 0), 16'($urandom), 1'b0, 1'b1);
    end
    tap_idle(20);
    check_fec(1'b1, 16'd0);

    $display("step: tick, frozen read waits for the guard");
    for (int i = 0; i < 40; i++) begin
      send_fec(4'($urandom), 1'b0, 16'($urandom), (i == 20), 1'b1);
    end
    tap_idle(1);
    reg_read(R_STATUS, data);
    check("STATUS after tick", 64'(data), 64'h18);
    reg_read(R_INTERVAL, data);
    check("INTERVAL after tick", 64'(data), 64'd1);
    counter_read(C_FEC_CODEWORDS, 1'b0, value, interval, cycles);
    $display("frozen read answered after %0d cycles", cycles);
    if (cycles < 400) begin
      $display("ERROR: frozen read did not wait for the guard");
      errors++;
    end
    check("frozen FEC_CODEWORDS", value, model[~model_half][C_FEC_CODEWORDS]);
    check("frozen interval", 64'(interval), 64'd0);
    check_fec(1'b0, 16'd0);
    check_fec(1'b1, 16'd1);
    counter_read(C_FEC_CODEWORDS, 1'b1, value, interval, cycles);
    if (cycles > 16) begin
      $display("ERROR: live read answered after %0d cycles", cycles);
      errors++;
    end

    $display("step: tick inside the guard is ignored");
    send_tick(1'b1);
    tap_idle(100);
    send_tick(1'b0);
    tap_idle(2);
    reg_read(R_INTERVAL, data);
    check("INTERVAL after ignored tick", 64'(data), 64'd2);
    reg_read(R_STICKY, data);
    check("STICKY tick ignored", 64'(data), 64'h8);
    reg_write(R_STICKY, 32'h8);
    reg_read(R_STICKY, data);
    check("STICKY cleared", 64'(data), 64'd0);

    $display("step: disabled slice drops FEC reports");
    reg_write(R_CTRL, 32'd0);
    restart_cycles = 0;
    for (int i = 0; i < 50; i++) begin
      send_fec(4'd3, 1'b0, 16'h1111, 1'b0, 1'b0);
    end
    tap_idle(1);
    if (restart_cycles < 50) begin
      $display("ERROR: restart not held while disabled");
      errors++;
    end
    reg_write(R_CTRL, 32'd2);
    for (int i = 0; i < 50; i++) begin
      send_fec(4'd2, 1'b0, 16'h2222, 1'b0, 1'b1);
    end
    tap_idle(20);
    check_fec(1'b1, 16'd2);
    repeat (600) @(negedge clk);
    check_fec(1'b0, 16'd1);

    $display("step: reserved counter reads zero");
    counter_read(127, 1'b1, value, interval, cycles);
    check("counter 127", value, 64'd0);

    $display("slice test: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
