// Tick distribution

module pmon_tick_path (
  input  logic clk,
  input  logic rst_n,
  input  logic pm_tick,
  output logic tick
);

  localparam int SETTLE_CYCLES = 8;

  logic [3:0] settle_count;
  logic       settled;
  logic       tick_input;
  logic [1:0] tick_channel;

  // hold ticks back until every slice has left reset
  assign settled = settle_count == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // input register in the north region
  always_ff @(posedge clk) begin
    tick_input <= pm_tick & settled & rst_n;
  end

  // centre channel run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_channel <= '0;
    end else begin
      tick_channel <= {tick_channel[0], tick_input};
    end
  end

  assign tick = tick_channel[1];

endmodule
