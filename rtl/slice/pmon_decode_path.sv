// Decode path

module pmon_decode_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stream_restart,
  input  logic [1:0]       in_valid,
  input  logic [1:0][1:0]  in_header,
  input  logic [1:0][63:0] in_payload,
  input  logic             in_half,
  input  logic [19:0]      ber_window,
  input  logic [9:0]       ber_thresh,
  output logic [1:0]       block_count,
  output logic [1:0]       errored_count,
  output logic [1:0]       sh_error_count,
  output logic             decode_half,
  output logic             hi_ber,
  output logic             hi_ber_event,
  output logic             frame_valid,
  output logic [15:0]      frame_length,
  output logic             frame_fcs_good,
  output logic [1:0]       frame_class,
  output logic             frame_half,
  output logic [1:0]       framing_errors,
  output logic             framing_half
);

  logic [1:0]       block_valid;
  logic [1:0]       block_sh_error;
  logic [1:0]       block_data;
  logic [1:0]       block_start;
  logic [1:0]       block_terminate;
  logic [1:0][7:0]  block_byte_mask;
  logic [1:0][3:0]  block_byte_count;
  logic [1:0][63:0] block_payload;
  logic             block_half;
  logic             block_restart;

  pmon_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stream_restart(stream_restart),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .in_payload    (in_payload),
    .in_half       (in_half),
    .out_valid     (block_valid),
    .out_sh_error  (block_sh_error),
    .out_data      (block_data),
    .out_start     (block_start),
    .out_terminate (block_terminate),
    .out_byte_mask (block_byte_mask),
    .out_byte_count(block_byte_count),
    .out_payload   (block_payload),
    .out_half      (block_half),
    .out_restart   (block_restart),
    .block_count   (block_count),
    .errored_count (errored_count),
    .sh_error_count(sh_error_count),
    .event_half    (decode_half)
  );

  pmon_ber_monitor u_ber_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (block_restart),
    .block_valid (block_valid),
    .sh_error    (block_sh_error),
    .ber_window  (ber_window),
    .ber_thresh  (ber_thresh),
    .hi_ber      (hi_ber),
    .hi_ber_event(hi_ber_event)
  );

  pmon_frame_parser u_frame_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (block_restart),
    .in_valid      (block_valid),
    .in_data       (block_data),
    .in_start      (block_start),
    .in_terminate  (block_terminate),
    .in_byte_mask  (block_byte_mask),
    .in_byte_count (block_byte_count),
    .in_payload    (block_payload),
    .in_half       (block_half),
    .frame_valid   (frame_valid),
    .frame_length  (frame_length),
    .frame_fcs_good(frame_fcs_good),
    .frame_class   (frame_class),
    .frame_half    (frame_half),
    .framing_errors(framing_errors),
    .framing_half  (framing_half)
  );

endmodule
