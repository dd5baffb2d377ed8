// Slice box for the top scan bench

module pmon_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic [2:0]   alarm_out,
  input  logic [500:0] ft_in,
  output logic [500:0] ft_out,
  input  logic [46:0]  reg_req_in,
  output logic [46:0]  reg_req_out,
  input  logic [82:0]  reg_rsp_in,
  output logic [82:0]  reg_rsp_out,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   slice_id,
  input  logic [166:0] tap_in
);

  // Stand one shift stage in for each slice chain, so that a chain of the
  // top that passes through a slice is seen to arrive one cycle later.
  always_ff @(posedge clk_core) begin
    if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  assign alarm_out = '0;
  assign ft_out = '0;
  assign reg_req_out = '0;
  assign reg_rsp_out = '0;

endmodule
