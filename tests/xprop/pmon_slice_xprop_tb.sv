// Slice netlist reset bench

`timescale 1ps/1ps

module pmon_slice_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CYCLES_AFTER = 300;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [2:0]   alarm_out;
  logic [500:0] ft_out;
  logic [46:0]  reg_req_out;
  logic [82:0]  reg_rsp_out;
  logic [3:0]   scan_out;

  pmon_slice dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .alarm_out  (alarm_out),
    .ft_in      ('0),
    .ft_out     (ft_out),
    .reg_req_in ('0),
    .reg_req_out(reg_req_out),
    .reg_rsp_in ('0),
    .reg_rsp_out(reg_rsp_out),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .slice_id   (3'd2),
    .tap_in     ('0)
  );

  always begin
    #444 clk_core = 1'b1;
    #445 clk_core = 1'b0;
  end

  // Check from the fourth edge with the reset pin low
  int edges;
  int unknown;
  int other_unknown;

  always @(posedge clk_core) begin
    edges++;
  end

  always @(negedge clk_core) begin
    if (edges >= 4) begin
      if ($isunknown({alarm_out, reg_rsp_out[0]}) && unknown < 10) begin
        $error("xprop: alarm_out %b, reg_rsp_out valid %b after %0d cycles", alarm_out, reg_rsp_out[0], edges);
        unknown++;
      end
      if ($isunknown({reg_rsp_out[82:1], reg_req_out})) begin
        other_unknown++;
      end
    end
  end

  // The netlist must start unknown, or the run proves nothing
  initial begin
    #100;
    $display("xprop: alarm_out %b before the first edge", alarm_out);
    if (!$isunknown(alarm_out)) begin
      $error("xprop: alarm_out is known before any reset");
    end
  end

  initial begin
    $display("xprop: reset low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xprop: reset released, alarm_out %b", alarm_out);
    repeat (CYCLES_AFTER) @(posedge clk_core);
    $display("xprop: note, other chain outputs held unknown bits in %0d of %0d checked cycles", other_unknown, edges - 3);
    $display("xprop: %0d cycles after the release, alarm_out %b, reg_rsp_out valid %b, %0d unknown samples",
             CYCLES_AFTER, alarm_out, reg_rsp_out[0], unknown);
    $finish;
  end

endmodule
