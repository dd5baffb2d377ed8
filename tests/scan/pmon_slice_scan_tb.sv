// Slice scan shift bench

`timescale 1ns/1ps

module pmon_slice_scan_tb;
  import scan_check_pkg::*;

  localparam int CHAINS = 4;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [2:0]        alarm_out;
  wire  [500:0]      ft_out;
  wire  [46:0]       reg_req_out;
  wire  [82:0]       reg_rsp_out;

  pmon_slice dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .alarm_out  (alarm_out),
    .ft_in      ('0),
    .ft_out     (ft_out),
    .reg_req_in ('0),
    .reg_req_out(reg_req_out),
    .reg_rsp_in ('0),
    .reg_rsp_out(reg_rsp_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .slice_id   (3'd0),
    .tap_in     ('0)
  );

  // shift clock, 100 MHz
  always #5 clk_core = ~clk_core;

  logic        streams_in[$][$];
  logic        streams_out[$][$];
  logic [30:0] prbs[CHAINS];
  int          lengths[CHAINS];
  bit          inverted[CHAINS];
  int          cycles;
  int          failures;

  initial begin
    // read the traced chains
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      void'($value$plusargs(name, value));
      inverted[chain] = value[0];
      prbs[chain] = 31'h1234567 + 31'(chain * 7919);
      streams_in.push_back({});
      streams_out.push_back({});
    end

    // shift and record
    $display("scan: shifting %0d cycles into %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        streams_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = prbs[chain][0];
        streams_in[chain].push_back(prbs[chain][0]);
        prbs[chain] = prbs_next(prbs[chain]);
      end
      if (cycle % 1000 == 999) begin
        $display("scan: cycle %0d", cycle + 1);
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!judge(chain, lengths[chain], inverted[chain], streams_in, streams_out[chain])) begin
        failures++;
      end
    end
    $display("scan: %0d of %0d chains fail", failures, CHAINS);
    $finish;
  end

endmodule
