// Top reset and unknown-value bench

`timescale 1ps/1ps

module pmon_top_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int FAB_CYCLES_AFTER = 400;

  logic                clk_core = 1'b0;
  logic                clk_fab = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_fab_n = 1'b0;
  logic                pm_tick = 1'b0;
  logic                ahb_hsel = 1'b0;
  logic [1:0]          ahb_htrans = 2'd0;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [15:0]         ahb_haddr = 16'd0;
  logic [31:0]         ahb_hwdata = 32'd0;
  logic                ahb_hready;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;
  logic [35:0]         scan_out;
  logic [2:0]          alarms[8];
  logic                data_phase = 1'b0;

  pmon_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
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
    .pm_tick      (pm_tick),
    .ahb_hsel     (ahb_hsel),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks, asynchronous to each other
  always begin
    #444 clk_core = 1'b1;
    #445 clk_core = 1'b0;
  end

  always #1250 clk_fab = ~clk_fab;

  // The bus returns the slave's hreadyout only in its data phase and a
  // default slave's ready otherwise, so that hready is never unknown.
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // Start checking once each reset has acted
  // A reset takes effect at most three cycles after its pin falls.
  int  core_edges;
  int  fab_edges;
  int  unknown_core;
  int  unknown_fab;
  bit  core_armed;
  bit  fab_armed;

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges == 4) begin
      core_armed = 1'b1;
      $display("xprop: checking core outputs from %0t ps", $time);
    end
  end

  always @(posedge clk_fab) begin
    fab_edges++;
    if (fab_edges == 4) begin
      fab_armed = 1'b1;
      $display("xprop: checking fabric outputs from %0t ps", $time);
    end
  end

  // Check core outputs
  always @(negedge clk_core) begin
    if (core_armed) begin
      for (int slice = 0; slice < 8; slice++) begin
        if ($isunknown(alarms[slice]) && unknown_core < 10) begin
          $error("xprop: alarms of slice %0d are %b at %0t ps", slice, alarms[slice], $time);
          unknown_core++;
        end
      end
      if ($isunknown(scan_out) && unknown_core < 10) begin
        $error("xprop: scan_out is %h at %0t ps", scan_out, $time);
        unknown_core++;
      end
    end
  end

  // Check fabric outputs
  always @(negedge clk_fab) begin
    if (fab_armed && $isunknown({ahb_hreadyout, ahb_hresp}) && unknown_fab < 10) begin
      $error("xprop: hreadyout %b, hresp %b at %0t ps", ahb_hreadyout, ahb_hresp, $time);
      unknown_fab++;
    end
  end

  // One single transfer, and its read data
  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    int waited;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = address;
    @(posedge clk_fab);
    data_phase = 1'b1;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 2000);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (ahb_hreadyout !== 1'b1) begin
      $error("xprop: transfer at 0x%h never completed", address);
    end
    else if (!write && response === 1'b0 && $isunknown(rdata)) begin
      $error("xprop: read data of 0x%h is %h", address, rdata);
    end
    $display("xprop: %s 0x%h took %0d cycles, hresp %b, hrdata %h",
             write ? "write" : "read ", address, waited, response, rdata);
    #1;
    data_phase = 1'b0;
    // an ERROR holds hreadyout low in its first cycle and high in its second
    if (response === 1'b1) begin
      @(posedge clk_fab);
    end
  endtask

  logic [31:0] rdata;
  logic        response;

  // The design must start unknown, or the run proves nothing
  initial begin
    #100;
    $display("xprop: alarm_rx0 %b before the first edge", alarms[0]);
    if (!$isunknown(alarms[0])) begin
      $error("xprop: alarm_rx0 is known before any reset");
    end
  end

  initial begin
    $display("xprop: both resets low");
    repeat (RESET_CYCLES) @(posedge clk_fab);
    rst_fab_n = 1'b1;
    $display("xprop: fabric reset released");
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xprop: core reset released");
    repeat (40) @(posedge clk_fab);

    // Exercise local, chain and error transfers
    transfer(1'b0, 16'h0000, 3'd2, 32'd0, rdata, response);
    if (rdata !== 32'h504D4F4E) begin
      $error("xprop: TOP_ID reads %h, so the bench does not reach the slave", rdata);
    end
    transfer(1'b0, 16'h0004, 3'd2, 32'd0, rdata, response);
    transfer(1'b1, 16'h0010, 3'd2, 32'h00000001, rdata, response);
    transfer(1'b0, 16'h0010, 3'd2, 32'd0, rdata, response);
    transfer(1'b0, 16'h2000 + 16'h0400 * 3, 3'd2, 32'd0, rdata, response);
    if (rdata !== 32'h534C0003) begin
      $error("xprop: slice 3 ID reads %h", rdata);
    end
    transfer(1'b0, 16'h8800, 3'd2, 32'd0, rdata, response);
    transfer(1'b0, 16'h0000, 3'd1, 32'd0, rdata, response);

    // Send one tick
    @(negedge clk_core);
    pm_tick = 1'b1;
    @(negedge clk_core);
    pm_tick = 1'b0;

    repeat (FAB_CYCLES_AFTER) @(posedge clk_fab);
    $display("xprop: %0d core and %0d fabric cycles, %0d unknown outputs seen",
             core_edges, fab_edges, unknown_core + unknown_fab);
    $finish;
  end

endmodule
