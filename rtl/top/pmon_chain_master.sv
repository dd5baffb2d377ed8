// Register chain master

module pmon_chain_master
  import pmon_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                seq,
  input  logic [2:0]          slice,
  input  logic [1:0]          op,
  input  logic [7:0]          addr,
  input  logic [31:0]         wdata,
  output logic [REQ_BITS-1:0] reg_req,
  input  logic [RSP_BITS-1:0] reg_rsp,
  output logic                answer_valid,
  output logic                answer_error,
  output logic [63:0]         answer_data,
  output logic [15:0]         answer_interval
);

  logic                request_valid;
  logic [REQ_BITS-1:1] request_fields;
  logic                request_clk;
  logic                outstanding;
  logic                answer_match;

  // load the request fields only when one starts
  pmon_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_fields <= {wdata, addr, op, slice, seq};
  end

  // An answer counts only with the sequence bit of the request on the chain,
  // so a stray answer after a slice reset cannot complete a newer request.
  assign answer_match = reg_rsp[0] & (reg_rsp[1] == request_fields[1]);

  // one valid cycle a request, one request on the chain at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      request_valid <= start;
      if (start) begin
        outstanding <= 1'b1;
      end else if (answer_match) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign reg_req = {request_fields, request_valid};

  // answer from the row 4 slice
  assign answer_valid = outstanding & answer_match;
  assign answer_error = reg_rsp[2];
  assign answer_data = reg_rsp[66:3];
  assign answer_interval = reg_rsp[82:67];

endmodule
