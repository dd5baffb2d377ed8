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

  // Arbitrate in two levels, groups of 16 under a group pointer, to keep the
  // pick shallow. A requester waits for at most 16 grants of its group with at
  // most one grant of every other group between them, so it is still served
  // within WIDTH grants.
  localparam int GROUP_SIZE = 16;
  localparam int LOCAL_BITS = 4;
  localparam int GROUPS = WIDTH / GROUP_SIZE;
  localparam int GROUP_BITS = INDEX_BITS - LOCAL_BITS;

  // Find the lowest set bit with a log-depth prefix OR, because the
  // two's-complement form is built as a ripple chain.
  function automatic logic [GROUP_SIZE-1:0] lowest_local(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < GROUP_SIZE; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // mask the bits above a one-hot pick
  function automatic logic [GROUP_SIZE-1:0] above_local(input logic [GROUP_SIZE-1:0] onehot);
    logic [GROUP_SIZE-1:0] above;
    above = onehot << 1;
    for (int shift = 1; shift < GROUP_SIZE; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  function automatic logic [GROUPS-1:0] above_group(input logic [GROUPS-1:0] onehot);
    logic [GROUPS-1:0] above;
    above = onehot << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  logic [GROUPS-1:0][GROUP_SIZE-1:0] local_above;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] local_pick;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] local_index;
  logic [GROUPS-1:0]                 group_request;
  logic [GROUPS-1:0]                 group_above;
  logic [GROUPS-1:0]                 group_upper;
  logic [GROUPS-1:0]                 group_candidates;
  logic [GROUPS-1:0]                 group_pick;
  logic [GROUP_BITS-1:0]             group_index;
  logic [WIDTH-1:0]                  pick;

  // pick within each group, above its own last grant first
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] group_bits;
    logic [GROUP_SIZE-1:0] upper;
    logic [GROUP_SIZE-1:0] candidates;

    assign group_bits = request[g * GROUP_SIZE +: GROUP_SIZE];
    assign upper = group_bits & local_above[g];
    assign candidates = (upper != '0) ? upper : group_bits;
    assign local_pick[g] = lowest_local(candidates);
    assign group_request[g] = (group_bits != '0);

    always_comb begin
      local_index[g] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        local_index[g] = local_index[g] | ({LOCAL_BITS{local_pick[g][i]}} & LOCAL_BITS'(i));
      end
    end

    assign pick[g * GROUP_SIZE +: GROUP_SIZE] = group_pick[g] ? local_pick[g] : '0;
  end

  // pick the group
  assign group_upper = group_request & group_above;
  assign group_candidates = (group_upper != '0) ? group_upper : group_request;
  assign group_pick = lowest_group(group_candidates);
  assign next_valid = (group_request != '0);

  always_comb begin
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_index = group_index | ({GROUP_BITS{group_pick[g]}} & GROUP_BITS'(g));
    end
  end

  // select the local index by the one-hot group pick, not by its encoding
  logic [LOCAL_BITS-1:0] picked_local;

  always_comb begin
    picked_local = '0;
    for (int g = 0; g < GROUPS; g++) begin
      picked_local = picked_local | ({LOCAL_BITS{group_pick[g]}} & local_index[g]);
    end
  end

  assign next_index = {group_index, picked_local};

  // hold the pointers in cycles that the readout takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_above <= '0;
      local_above <= '0;
      grant_index <= '0;
      grant_onehot <= '0;
    end
    else begin
      grant_index <= next_index;
      grant_onehot <= block ? '0 : pick;
      if (next_valid && !block) begin
        group_above <= above_group(group_pick);
        for (int g = 0; g < GROUPS; g++) begin
          if (group_pick[g]) begin
            local_above[g] <= above_local(local_pick[g]);
          end
        end
      end
    end
  end

endmodule
