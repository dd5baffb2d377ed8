// Self-synchronizing descrambler

module pmon_descrambler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stream_restart,
  input  logic             in_valid,
  input  logic [1:0][1:0]  in_header,
  input  logic [1:0][63:0] in_payload,
  input  logic             in_half,
  output logic [1:0]       out_valid,
  output logic [1:0][1:0]  out_header,
  output logic [1:0][63:0] out_payload,
  output logic             out_half
);

  // x^58 + x^39 + 1
  localparam int HISTORY = 58;
  localparam int TAP = 39;
  localparam int PAIR_BITS = 128;

  // Bit k of the history is the bit received HISTORY - k bits before this pair.
  logic [HISTORY-1:0] history;
  logic seeded;
  logic trusted;
  logic [PAIR_BITS-1:0] received;
  logic [PAIR_BITS+HISTORY-1:0] bit_stream;
  logic [PAIR_BITS-1:0] descrambled;

  // line up the pair behind the history, slot 0 first
  assign received = {in_payload[1], in_payload[0]};
  assign bit_stream = {received, history};

  for (genvar i = 0; i < PAIR_BITS; i++) begin : g_bit
    assign descrambled[i] = bit_stream[HISTORY + i] ^ bit_stream[HISTORY + i - TAP] ^ bit_stream[i];
  end

  // A pair that arrives with the restart is the first of the new stream and seeds the history.
  assign trusted = seeded && !stream_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeded <= 1'b0;
      out_valid <= 2'b00;
    end
    else begin
      seeded <= in_valid || trusted;
      out_valid <= in_valid ? {1'b1, trusted} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history <= received[PAIR_BITS-1:PAIR_BITS-HISTORY];
    end
  end

  // pass the headers and the half alongside
  always_ff @(posedge clk) begin
    out_header <= in_header;
    out_payload <= descrambled;
    out_half <= in_half;
  end

endmodule
