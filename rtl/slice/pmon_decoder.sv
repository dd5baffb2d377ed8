// 64B/66B block decoder

module pmon_decoder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stream_restart,
  input  logic [1:0]            in_valid,
  input  logic [1:0][1:0]       in_header,
  input  logic [1:0][63:0]      in_payload,
  input  logic                  in_half,
  output logic [1:0]            out_valid,
  output logic [1:0]            out_sh_error,
  output logic [1:0]            out_data,
  output logic [1:0]            out_start,
  output logic [1:0]            out_terminate,
  output logic [1:0][7:0]       out_byte_mask,
  output logic [1:0][3:0]       out_byte_count,
  output logic [1:0][63:0]      out_payload,
  output logic                  out_half,
  output logic                  out_restart,
  output logic [1:0]            block_count,
  output logic [1:0]            errored_count,
  output logic [1:0]            sh_error_count,
  output logic                  event_half
);

  // Headers are sent bit 0 first, so data (01 on the line) reads 2'b10 as
  // {bit 1, bit 0} and control (10 on the line) reads 2'b01.
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;

  localparam logic [6:0] CHAR_IDLE = 7'h00;
  localparam logic [6:0] CHAR_ERROR = 7'h1E;

  logic [1:0]       sh_error;
  logic [1:0]       errored;
  logic [1:0]       errored_q;
  logic [1:0]       data;
  logic [1:0]       start;
  logic [1:0]       terminate;
  logic [1:0][7:0]  byte_mask;
  logic [1:0][3:0]  byte_count;

  // Classify each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] header;
      logic [7:0] block_type;
      logic       is_control;
      logic       chars_ok;
      logic       known_type;
      logic       term_type;
      logic [2:0] term_bytes;

      header = in_header[s];
      block_type = in_payload[s][7:0];
      is_control = header == HEADER_CONTROL;

      // Check the eight control characters of an idle block
      chars_ok = 1'b1;
      for (int c = 0; c < 8; c++) begin
        logic [6:0] character;
        character = in_payload[s][8 + 7 * c +: 7];
        if (character != CHAR_IDLE && character != CHAR_ERROR) chars_ok = 1'b0;
      end

      // Decode terminate types
      term_type = 1'b1;
      term_bytes = 3'd0;
      case (block_type)
        8'h87: term_bytes = 3'd0;
        8'h99: term_bytes = 3'd1;
        8'hAA: term_bytes = 3'd2;
        8'hB4: term_bytes = 3'd3;
        8'hCC: term_bytes = 3'd4;
        8'hD2: term_bytes = 3'd5;
        8'hE1: term_bytes = 3'd6;
        8'hFF: term_bytes = 3'd7;
        default: term_type = 1'b0;
      endcase

      known_type = term_type
                 | (block_type == TYPE_IDLE)
                 | (block_type == TYPE_START)
                 | (block_type == TYPE_ORDERED_SET);

      sh_error[s] = in_valid[s] & (header[1] == header[0]);
      errored[s] = sh_error[s]
                 | (in_valid[s] & is_control & ~known_type)
                 | (in_valid[s] & is_control & (block_type == TYPE_IDLE) & ~chars_ok);
      data[s] = in_valid[s] & (header == HEADER_DATA);
      start[s] = in_valid[s] & is_control & (block_type == TYPE_START);
      terminate[s] = in_valid[s] & is_control & term_type;

      // Mark the frame bytes of the block
      if (data[s]) begin
        byte_mask[s] = 8'hFF;
        byte_count[s] = 4'd8;
      end else if (terminate[s]) begin
        byte_mask[s] = 8'((9'd1 << term_bytes) - 9'd1);
        byte_count[s] = {1'b0, term_bytes};
      end else begin
        byte_mask[s] = 8'h00;
        byte_count[s] = 4'd0;
      end
    end
  end

  // Register the slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_sh_error <= '0;
      errored_q <= '0;
      out_data <= '0;
      out_start <= '0;
      out_terminate <= '0;
      out_byte_mask <= '0;
      out_byte_count <= '0;
      out_half <= 1'b0;
      out_restart <= 1'b1;
    end else begin
      out_valid <= in_valid;
      out_sh_error <= sh_error;
      errored_q <= errored;
      out_data <= data;
      out_start <= start;
      out_terminate <= terminate;
      out_byte_mask <= byte_mask;
      out_byte_count <= byte_count;
      out_half <= in_half;
      out_restart <= stream_restart;
    end
  end

  // Register the payload only when a block arrives
  logic payload_clk;

  pmon_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (|in_valid),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= in_payload;
  end

  // Count this cycle's blocks
  assign block_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]};
  assign errored_count = {1'b0, errored_q[0]} + {1'b0, errored_q[1]};
  assign sh_error_count = {1'b0, out_sh_error[0]} + {1'b0, out_sh_error[1]};
  assign event_half = out_half;

endmodule
