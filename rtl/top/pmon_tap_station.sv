// Tap station

module pmon_tap_station
  import pmon_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TAP_BITS-1:0]  tap_pin,
  input  logic                 tick,
  output logic [LANE_BITS-1:0] lane
);

  localparam logic [TAP_BITS-1:0] VALID_BITS = (TAP_BITS'(1) << (SLOT_BITS - 1))
                                             | (TAP_BITS'(1) << (2 * SLOT_BITS - 1))
                                             | (TAP_BITS'(1) << FEC_LSB);

  logic [TAP_BITS-1:0]  keep_mask;
  logic [TAP_BITS-1:0]  edge_word;
  logic [LANE_BITS-1:0] cross_word;
  logic [LANE_BITS-1:0] launch_word;

  // drop the valid bits in reset
  assign keep_mask = rst_n ? '1 : ~VALID_BITS;

  // south-edge register
  always_ff @(posedge clk) begin
    edge_word <= tap_pin & keep_mask;
  end

  // column slot, where the tick joins
  always_ff @(posedge clk) begin
    cross_word <= {tick & rst_n, edge_word & keep_mask};
  end

  // launch under the column
  always_ff @(posedge clk) begin
    launch_word <= {cross_word[TICK_BIT] & rst_n, cross_word[TAP_BITS-1:0] & keep_mask};
  end

  assign lane = launch_word;

endmodule
