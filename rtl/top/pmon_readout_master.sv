// Readout master, core side

module pmon_readout_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rst_fab_pin_n,

  // request held in fabric flops
  input  logic        req_level,
  input  logic        req_seq,
  input  logic        req_column,

  // acknowledge held in core flops
  output logic        ack_level,
  output logic        ack_seq,
  output logic        ack_error,
  output logic [63:0] ack_data,
  output logic [15:0] ack_interval,

  // chain masters, rx column 0 and tx column 1
  output logic [1:0]  chain_start,
  input  logic [1:0]  chain_answer_valid,
  input  logic [1:0]  chain_answer_error,
  input  logic [1:0][63:0] chain_answer_data,
  input  logic [1:0][15:0] chain_answer_interval
);

  logic request_seen;
  logic request_armed;
  logic fabric_running;
  logic busy;
  logic discard;
  logic column;
  logic held_seq;
  logic accept;
  logic answer_in;
  logic answer_keep;
  logic answer_clk;

  // synchronize the request and the fabric reset pin
  pmon_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .async_in(req_level),
    .sync_out(request_seen)
  );

  pmon_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk     (clk),
    .async_in(rst_fab_pin_n),
    .sync_out(fabric_running)
  );

  // take a new request only when idle and the fabric is out of reset
  assign accept = request_seen & request_armed & fabric_running & ~busy & ~ack_level;
  assign chain_start[0] = accept & ~req_column;
  assign chain_start[1] = accept & req_column;

  assign answer_in = busy & chain_answer_valid[column];
  assign answer_keep = answer_in & ~discard & fabric_running;

  // track the request on the chain
  always_ff @(posedge clk) begin
    if (accept) begin
      column <= req_column;
      held_seq <= req_seq;
    end
  end

  // A fabric reset while a request is on a chain marks its answer for
  // discarding, so a late acknowledge never meets a newer request.
  // A core reset can end before the fabric side has seen it and dropped its
  // request, so a request still high after the reset is not taken until it
  // has been low once. That keeps the last access from being replayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end else if (accept) begin
      request_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      discard <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (answer_in) begin
        busy <= 1'b0;
      end

      if (accept) begin
        discard <= 1'b0;
      end else if (busy & ~fabric_running) begin
        discard <= 1'b1;
      end

      if (answer_keep) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // hold the answer for the fabric side
  pmon_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (answer_keep),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_seq <= held_seq;
    ack_error <= chain_answer_error[column];
    ack_data <= chain_answer_data[column];
    ack_interval <= chain_answer_interval[column];
  end

endmodule
