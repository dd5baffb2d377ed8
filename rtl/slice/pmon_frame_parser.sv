// MAC frame parser

module pmon_frame_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic [1:0]       in_valid,
  input  logic [1:0]       in_data,
  input  logic [1:0]       in_start,
  input  logic [1:0]       in_terminate,
  input  logic [1:0][7:0]  in_byte_mask,
  input  logic [1:0][3:0]  in_byte_count,
  input  logic [1:0][63:0] in_payload,
  input  logic             in_half,
  output logic             frame_valid,
  output logic [15:0]      frame_length,
  output logic             frame_fcs_good,
  output logic [1:0]       frame_class,
  output logic             frame_half,
  output logic [1:0]       framing_errors,
  output logic             framing_half
);

  localparam logic [1:0] CLASS_UNICAST = 2'd0;
  localparam logic [1:0] CLASS_MULTICAST = 2'd1;
  localparam logic [1:0] CLASS_BROADCAST = 2'd2;

  logic in_frame_q;
  logic fresh_q;

  // Walk the two slots in stream order
  logic       in_frame_next;
  logic       fresh_next;
  logic [1:0] body;
  logic [1:0] first;
  logic [1:0] ends;
  logic [1:0] framing;

  always_comb begin
    logic in_frame;
    logic fresh;

    in_frame = in_frame_q & ~restart;
    fresh = fresh_q & ~restart;

    for (int s = 0; s < 2; s++) begin
      logic carries;
      carries = in_data[s] | in_terminate[s];
      body[s] = in_valid[s] & in_frame & carries;
      first[s] = body[s] & fresh;
      ends[s] = in_valid[s] & in_frame & in_terminate[s];
      framing[s] = in_valid[s] & (in_frame ? ~carries : carries);
      if (in_valid[s]) begin
        in_frame = in_start[s] | (in_frame & in_data[s]);
        fresh = in_start[s];
      end
    end

    in_frame_next = in_frame;
    fresh_next = fresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      in_frame_q <= in_frame_next;
      fresh_q <= fresh_next;
    end
  end

  // Report framing errors of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_errors <= 2'd0;
      framing_half <= 1'b0;
    end else begin
      framing_errors <= {1'b0, framing[0]} + {1'b0, framing[1]};
      framing_half <= in_half;
    end
  end

  // Gather the frame bytes of the cycle, with terminate bytes moved down one
  logic [127:0] word;
  logic [4:0]   byte_total;
  logic [3:0]   end_byte;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [63:0] bytes;
      bytes = in_terminate[s] ? {8'd0, in_payload[s][63:8]} : in_payload[s];
      for (int b = 0; b < 8; b++) begin
        word[64 * s + 8 * b +: 8] = (body[s] & in_byte_mask[s][b]) ? bytes[8 * b +: 8] : 8'd0;
      end
    end
    byte_total = (body[0] ? {1'b0, in_byte_count[0]} : 5'd0)
               + (body[1] ? {1'b0, in_byte_count[1]} : 5'd0);
    end_byte = ends[0] ? {1'b0, in_byte_count[0][2:0]} : {1'b1, in_byte_count[1][2:0]};
  end

  logic         word_clk;
  logic [127:0] word_q;
  logic         active_q;
  logic         first_low_q;
  logic         first_high_q;
  logic         last_q;
  logic [3:0]   end_q;
  logic [4:0]   total_q;
  logic         half_q;

  pmon_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (|body),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      first_low_q <= 1'b0;
      first_high_q <= 1'b0;
      last_q <= 1'b0;
      end_q <= 4'd0;
      total_q <= 5'd0;
      half_q <= 1'b0;
    end else begin
      active_q <= |body;
      first_low_q <= first[0];
      first_high_q <= first[1];
      last_q <= |ends;
      end_q <= end_byte;
      total_q <= byte_total;
      half_q <= in_half;
    end
  end

  // Check the FCS
  pmon_crc32 u_crc32 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (active_q),
    .in_first_low (first_low_q),
    .in_first_high(first_high_q),
    .in_last      (last_q),
    .in_end       (end_q),
    .in_data      (word_q),
    .out_valid    (frame_valid),
    .out_good     (frame_fcs_good)
  );

  // Classify the destination address from the first word
  logic [47:0] address;
  logic [1:0]  address_class;

  assign address = first_high_q ? word_q[111:64] : word_q[47:0];

  always_comb begin
    if (&address) address_class = CLASS_BROADCAST;
    else if (address[0]) address_class = CLASS_MULTICAST;
    else address_class = CLASS_UNICAST;
  end

  logic       fold_active_q;
  logic       fold_first_q;
  logic       fold_last_q;
  logic [4:0] fold_total_q;
  logic [1:0] fold_class_q;
  logic       fold_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_active_q <= 1'b0;
      fold_first_q <= 1'b0;
      fold_last_q <= 1'b0;
      fold_total_q <= 5'd0;
      fold_class_q <= CLASS_UNICAST;
      fold_half_q <= 1'b0;
    end else begin
      fold_active_q <= active_q;
      fold_first_q <= first_low_q | first_high_q;
      fold_last_q <= active_q & last_q;
      fold_total_q <= total_q;
      fold_class_q <= address_class;
      fold_half_q <= half_q;
    end
  end

  // Add up the length with saturation
  logic        length_clk;
  logic [15:0] length_q;
  logic [1:0]  frame_class_q;
  logic [16:0] length_sum;
  logic        length_last_q;
  logic        length_half_q;

  assign length_sum = {1'b0, length_q} + {12'd0, fold_total_q};

  pmon_clock_gate u_length_gate (
    .clk        (clk),
    .enable     (fold_active_q),
    .test_enable(scan_en),
    .gated_clk  (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (fold_first_q) begin
      length_q <= {11'd0, fold_total_q};
      frame_class_q <= fold_class_q;
    end else begin
      length_q <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_last_q <= 1'b0;
      length_half_q <= 1'b0;
    end else begin
      length_last_q <= fold_last_q;
      length_half_q <= fold_half_q;
    end
  end

  // Hold the result of the frame that ends, in step with the FCS check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_length <= 16'd0;
      frame_class <= CLASS_UNICAST;
      frame_half <= 1'b0;
    end else if (length_last_q) begin
      frame_length <= length_q;
      frame_class <= frame_class_q;
      frame_half <= length_half_q;
    end
  end

endmodule
