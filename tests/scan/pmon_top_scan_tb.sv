// Top scan shift bench

`timescale 1ns/1ps

module pmon_top_scan_tb;
  import scan_check_pkg::*;

  localparam int CHAINS = 36;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [2:0]        alarms[8];
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;

  pmon_top dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .clk_fab      (clock),
    .rst_fab_n    (1'b1),
    .tap_rx0      ('0),
    .tap_rx1      ('0),
    .tap_rx2      ('0),
    .tap_rx3      ('0),
    .tap_tx0      ('0),
    .tap_tx1      ('0),
    .tap_tx2      ('0),
    .tap_tx3      ('0),
    .alarm_rx0    (alarms[0]),
    .alarm_rx1    (alarms[1]),
    .alarm_rx2    (alarms[2]),
    .alarm_rx3    (alarms[3]),
    .alarm_tx0    (alarms[4]),
    .alarm_tx1    (alarms[5]),
    .alarm_tx2    (alarms[6]),
    .alarm_tx3    (alarms[7]),
    .pm_tick      (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_haddr    (16'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks as one shift clock at 100 MHz. No chain mixes the two.
  always #5 clock = ~clock;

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
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        streams_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = prbs[chain][0];
        streams_in[chain].push_back(prbs[chain][0]);
        prbs[chain] = prbs_next(prbs[chain]);
      end
      if (cycle % 500 == 499) begin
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
