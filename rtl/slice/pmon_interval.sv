// PM interval and drain guard

module pmon_interval
  import pmon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  output logic        arrival_half,
  output logic        active_half,
  output logic        swap,
  output logic        guard_active,
  output logic [15:0] interval,
  output logic        tick_ignored
);

  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  logic [GUARD_BITS-1:0] guard_count;

  // accept a tick outside reset and the guard
  assign guard_active = (guard_count != '0);
  assign swap = tick & rst_n & ~guard_active;
  assign tick_ignored = tick & ~swap;

  // the word in the input register already belongs to the new half
  assign arrival_half = active_half ^ swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      interval <= '0;
      guard_count <= '0;
    end
    else if (swap) begin
      active_half <= ~active_half;
      interval <= interval + 16'd1;
      guard_count <= GUARD_BITS'(GUARD_CYCLES);
    end
    else if (guard_active) begin
      guard_count <= guard_count - 1'b1;
    end
  end

endmodule
