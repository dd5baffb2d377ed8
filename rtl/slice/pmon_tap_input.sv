// Tap input register

module pmon_tap_input (
  input  logic                   clk,
  input  logic [166:0]           tap_in,
  output logic [1:0]             chunk_valid,
  output logic [1:0][4:0]        chunk_lane,
  output logic [1:0][65:0]       chunk_data,
  output logic                   fec_valid,
  output logic [3:0]             fec_corrected,
  output logic                   fec_uncorrectable,
  output logic [3:0][3:0]        fec_lane_symbols,
  output logic                   tick
);

  logic [166:0] tap_q;

  // Keep the register free of reset so that nothing sits ahead of it.
  always_ff @(posedge clk) begin
    tap_q <= tap_in;
  end

  // Split slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      chunk_data[s] = tap_q[72*s +: 66];
      chunk_lane[s] = tap_q[72*s+66 +: 5];
      chunk_valid[s] = tap_q[72*s+71];
    end
  end

  // Split FEC report and tick
  assign fec_valid = tap_q[144];
  assign fec_corrected = tap_q[148:145];
  assign fec_uncorrectable = tap_q[149];
  assign fec_lane_symbols = tap_q[165:150];
  assign tick = tap_q[166];

endmodule
