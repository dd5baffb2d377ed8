// Round-robin update arbiter

module pmon_router_arbiter #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      request,
  input  logic                  block,
  output logic                  next_valid,
  output logic [INDEX_BITS-1:0] next_index,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic [WIDTH-1:0]      grant_onehot
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] pick;

  // prefer requests above the last grant, else wrap around
  assign upper_request = request & above_last;
  assign candidates = (upper_request != '0) ? upper_request : request;

  // isolate the lowest candidate
  assign pick = candidates & (~candidates + 1'b1);
  assign next_valid = (request != '0);

  // encode the one-hot pick
  always_comb begin
    next_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      next_index = next_index | ({INDEX_BITS{pick[i]}} & INDEX_BITS'(i));
    end
  end

  // hold the pointer in cycles that the readout takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      grant_index <= '0;
      grant_onehot <= '0;
    end
    else begin
      grant_index <= next_index;
      grant_onehot <= block ? '0 : pick;
      if (next_valid && !block) begin
        above_last <= ~(pick | (pick - 1'b1));
      end
    end
  end

endmodule
