// FEC statistics

module pmon_fec_stats (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            fec_valid,
  input  logic [3:0]      fec_corrected,
  input  logic            fec_uncorrectable,
  input  logic [3:0][3:0] fec_lane_symbols,
  input  logic            fec_half,
  output logic            codeword,
  output logic            uncorrectable,
  output logic [3:0]      corrected_symbols,
  output logic [15:0]     histogram,
  output logic [3:0][3:0] lane_symbols,
  output logic            event_half
);

  logic counted;
  logic correctable;

  // drop reports while the slice is disabled
  assign counted = fec_valid & enable;
  assign correctable = counted & ~fec_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword <= 1'b0;
      uncorrectable <= 1'b0;
      corrected_symbols <= '0;
      histogram <= '0;
      lane_symbols <= '0;
      event_half <= 1'b0;
    end
    else begin
      codeword <= counted;
      uncorrectable <= counted & fec_uncorrectable;
      corrected_symbols <= correctable ? fec_corrected : 4'd0;
      histogram <= correctable ? (16'd1 << fec_corrected) : 16'd0;
      lane_symbols <= counted ? fec_lane_symbols : '0;
      event_half <= fec_half;
    end
  end

endmodule
