// Readout handshake, fabric side

module pmon_readout_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rst_core_pin_n,

  // access from the AHB slave
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [2:0]  slice,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        core_down,
  output logic        core_in_reset,
  output logic        in_flight,
  output logic        answer_valid,
  output logic        answer_abort,
  output logic        answer_error,
  output logic [63:0] answer_data,
  output logic [15:0] answer_interval,

  // request held in fabric flops
  output logic        req_level,
  output logic        req_seq,
  output logic [1:0]  req_op,
  output logic [2:0]  req_slice,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,

  // acknowledge held in core flops
  input  logic        ack_level,
  input  logic        ack_seq,
  input  logic        ack_error,
  input  logic [63:0] ack_data,
  input  logic [15:0] ack_interval
);

  logic core_running;
  logic ack_seen;
  logic pending;
  logic quiet;
  logic raise;
  logic match;
  logic abort;
  logic request_clk;
  logic answer_clk;

  // synchronize the acknowledge and the core reset pin
  pmon_sync #(.WIDTH(1)) u_ack_sync (
    .clk     (clk),
    .async_in(ack_level),
    .sync_out(ack_seen)
  );

  pmon_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk     (clk),
    .async_in(rst_core_pin_n),
    .sync_out(core_running)
  );

  assign core_in_reset = ~core_running;
  assign quiet = ~req_level & ~ack_seen;
  assign idle = quiet & ~pending;
  assign in_flight = req_level;

  // A request goes up only while both levels are low. An acknowledge with the
  // wrong sequence bit withdraws the request, which is raised again once the
  // core has let its acknowledge fall.
  assign raise = quiet & (start | pending) & core_running;
  assign match = req_level & ack_seen & (ack_seq == req_seq);
  assign abort = (pending | start) & ~core_running;

  // capture the request fields
  pmon_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_op <= op;
    req_slice <= slice;
    req_addr <= addr;
    req_wdata <= wdata;
  end

  // request level and sequence bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      req_seq <= 1'b0;
      pending <= 1'b0;
      answer_valid <= 1'b0;
      answer_abort <= 1'b0;
    end else begin
      if (raise) begin
        req_level <= 1'b1;
        req_seq <= ~req_seq;
      end else if (ack_seen | ~core_running) begin
        req_level <= 1'b0;
      end

      if (match | abort) begin
        pending <= 1'b0;
      end else if (start) begin
        pending <= 1'b1;
      end

      answer_valid <= match & core_running;
      answer_abort <= abort;
    end
  end

  // keep accesses away from the core until it is out of reset and quiet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_down <= ~core_running;
    end else if (!core_running) begin
      core_down <= 1'b1;
    end else if (quiet) begin
      core_down <= 1'b0;
    end
  end

  // capture the answer
  pmon_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (match),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= ack_error;
    answer_data <= ack_data;
    answer_interval <= ack_interval;
  end

endmodule
