// Block rotator

module pmon_rotator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   stage_enable,
  input  logic [131:0] word,
  input  logic [6:0]   offset,
  output logic [65:0]  block
);

  logic [1:0]   stage_clk;
  logic [72:0]  coarse_q;
  logic [2:0]   fine_q;
  logic [192:0] padded;

  for (genvar i = 0; i < 2; i++) begin : g_gate
    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[i])
    );
  end

  // Shift by whole bytes first
  // Pad the word with zeros so that every coarse step stays inside it.
  assign padded = {61'b0, word};

  always_ff @(posedge stage_clk[0]) begin
    coarse_q <= padded[{1'b0, offset[6:3], 3'b000} +: 73];
    fine_q <= offset[2:0];
  end

  // Finish with the bit shift
  always_ff @(posedge stage_clk[1]) begin
    block <= coarse_q[{4'd0, fine_q} +: 66];
  end

endmodule
