// Monitor slice

module pmon_slice
  import pmon_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic [LANE_BITS-1:0] tap_in,
  input  logic [FT_BITS-1:0]  ft_in,
  output logic [FT_BITS-1:0]  ft_out,
  input  logic [REQ_BITS-1:0] reg_req_in,
  output logic [RSP_BITS-1:0] reg_rsp_out,
  output logic [REQ_BITS-1:0] reg_req_out,
  input  logic [RSP_BITS-1:0] reg_rsp_in,
  input  logic [2:0]          slice_id,
  output logic [2:0]          alarm_out,
  input  logic                scan_en,
  input  logic                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  // feedthrough lanes, buffered by the layout flow
  assign ft_out = ft_in;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  pmon_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n    (rst_n)
  );

  // configuration from the register node
  logic        mode_40g;
  logic        enable;
  logic        restart;
  logic [15:0] am_spacing;
  logic [19:0] ber_window;
  logic [9:0]  ber_thresh;
  logic [15:0] max_len;

  // tap input
  logic [1:0]       chunk_valid;
  logic [1:0][4:0]  chunk_lane;
  logic [1:0][CHUNK_BITS-1:0] chunk_data;
  logic             fec_valid;
  logic [3:0]       fec_corrected;
  logic             fec_uncorrectable;
  logic [3:0][3:0]  fec_lane_symbols;
  logic             tick;

  pmon_tap_input u_tap_input (
    .clk              (clk),
    .tap_in           (tap_in),
    .chunk_valid      (chunk_valid),
    .chunk_lane       (chunk_lane),
    .chunk_data       (chunk_data),
    .fec_valid        (fec_valid),
    .fec_corrected    (fec_corrected),
    .fec_uncorrectable(fec_uncorrectable),
    .fec_lane_symbols (fec_lane_symbols),
    .tick             (tick)
  );

  // interval and halves
  logic        arrival_half;
  logic        active_half;
  logic        swap;
  logic        guard_active;
  logic [15:0] interval;
  logic        tick_ignored;

  pmon_interval u_interval (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .arrival_half(arrival_half),
    .active_half (active_half),
    .swap        (swap),
    .guard_active(guard_active),
    .interval    (interval),
    .tick_ignored(tick_ignored)
  );

  // block lock
  logic [1:0]       block_valid;
  logic [1:0][4:0]  block_lane;
  logic [1:0][CHUNK_BITS-1:0] block_data;
  logic             block_half;
  logic [19:0]      lane_locked;
  logic [1:0]       sh_error;
  logic [1:0][4:0]  sh_error_lane;
  logic [1:0]       lock_loss;
  logic             lock_half;
  logic             tap_spacing_error;
  logic             tap_lane_error;

  pmon_block_lock u_block_lock (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .mode_40g         (mode_40g),
    .chunk_valid      (chunk_valid),
    .chunk_lane       (chunk_lane),
    .chunk_data       (chunk_data),
    .chunk_half       (arrival_half),
    .block_valid      (block_valid),
    .block_lane       (block_lane),
    .block_data       (block_data),
    .block_half       (block_half),
    .lane_locked      (lane_locked),
    .sh_error         (sh_error),
    .sh_error_lane    (sh_error_lane),
    .lock_loss        (lock_loss),
    .event_half       (lock_half),
    .tap_spacing_error(tap_spacing_error),
    .tap_lane_error   (tap_lane_error)
  );

  // alignment
  logic [1:0]       align_valid;
  logic [1:0][4:0]  align_pcs_lane;
  logic [1:0][CHUNK_BITS-1:0] align_block;
  logic [1:0]       align_marker;
  logic             align_half;
  logic [19:0]      am_locked;
  logic [19:0][4:0] lane_map;
  logic             lanes_ready;
  logic             lane_lost;
  logic [1:0]       bip_valid;
  logic [1:0][4:0]  bip_lane;
  logic [1:0][3:0]  bip_count;
  logic             bip_half;

  pmon_alignment u_alignment (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .mode_40g       (mode_40g),
    .am_spacing     (am_spacing),
    .block_valid    (block_valid),
    .block_lane     (block_lane),
    .block_data     (block_data),
    .block_half     (block_half),
    .lane_locked    (lane_locked),
    .out_valid      (align_valid),
    .out_pcs_lane   (align_pcs_lane),
    .out_block      (align_block),
    .out_marker     (align_marker),
    .out_half       (align_half),
    .am_locked      (am_locked),
    .lane_map       (lane_map),
    .lanes_ready    (lanes_ready),
    .lane_lost      (lane_lost),
    .bip_valid      (bip_valid),
    .bip_lane       (bip_lane),
    .bip_count      (bip_count),
    .event_half     (bip_half)
  );

  // deskew
  logic             deskew_valid;
  logic [1:0][1:0]  deskew_header;
  logic [1:0][63:0] deskew_payload;
  logic             deskew_half;
  logic             aligned;
  logic             alignment_loss;
  logic             deskew_overflow;
  logic             stream_restart;

  pmon_deskew u_deskew (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .mode_40g       (mode_40g),
    .am_spacing     (am_spacing),
    .scan_en        (scan_en),
    .in_valid       (align_valid),
    .in_pcs_lane    (align_pcs_lane),
    .in_block       (align_block),
    .in_marker      (align_marker),
    .in_half        (align_half),
    .lanes_ready    (lanes_ready),
    .lane_lost      (lane_lost),
    .out_valid      (deskew_valid),
    .out_header     (deskew_header),
    .out_payload    (deskew_payload),
    .out_half       (deskew_half),
    .aligned        (aligned),
    .alignment_loss (alignment_loss),
    .deskew_overflow(deskew_overflow),
    .stream_restart (stream_restart)
  );

  // descrambler
  logic [1:0]       stream_valid;
  logic [1:0][1:0]  stream_header;
  logic [1:0][63:0] stream_payload;
  logic             stream_half;

  pmon_descrambler u_descrambler (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_restart(stream_restart),
    .in_valid      (deskew_valid),
    .in_header     (deskew_header),
    .in_payload    (deskew_payload),
    .in_half       (deskew_half),
    .out_valid     (stream_valid),
    .out_header    (stream_header),
    .out_payload   (stream_payload),
    .out_half      (stream_half)
  );

  // decoder, BER monitor, frame parser
  logic [1:0]  block_count;
  logic [1:0]  errored_count;
  logic [1:0]  sh_error_count;
  logic        decode_half;
  logic        hi_ber;
  logic        hi_ber_event;
  logic        frame_valid;
  logic [15:0] frame_length;
  logic        frame_fcs_good;
  logic [1:0]  frame_class;
  logic        frame_half;
  logic [1:0]  framing_errors;
  logic        framing_half;

  pmon_decode_path u_decode_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stream_restart(stream_restart),
    .in_valid      (stream_valid),
    .in_header     (stream_header),
    .in_payload    (stream_payload),
    .in_half       (stream_half),
    .ber_window    (ber_window),
    .ber_thresh    (ber_thresh),
    .block_count   (block_count),
    .errored_count (errored_count),
    .sh_error_count(sh_error_count),
    .decode_half   (decode_half),
    .hi_ber        (hi_ber),
    .hi_ber_event  (hi_ber_event),
    .frame_valid   (frame_valid),
    .frame_length  (frame_length),
    .frame_fcs_good(frame_fcs_good),
    .frame_class   (frame_class),
    .frame_half    (frame_half),
    .framing_errors(framing_errors),
    .framing_half  (framing_half)
  );

  // frame classification
  logic [C_BIN_FIRST+9:C_FRAMES_ALL] frame_hits;
  logic [15:0] frame_octets;
  logic        frame_event_half;

  pmon_frame_classify u_frame_classify (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_valid   (frame_valid),
    .frame_length  (frame_length),
    .frame_fcs_good(frame_fcs_good),
    .frame_class   (frame_class),
    .frame_half    (frame_half),
    .max_len       (max_len),
    .hits          (frame_hits),
    .octets        (frame_octets),
    .event_half    (frame_event_half)
  );

  // FEC statistics
  logic            fec_codeword;
  logic            fec_uncorrectable_event;
  logic [3:0]      fec_corrected_symbols;
  logic [15:0]     fec_histogram;
  logic [3:0][3:0] fec_lane_counts;
  logic            fec_half;

  pmon_fec_stats u_fec_stats (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .fec_valid        (fec_valid),
    .fec_corrected    (fec_corrected),
    .fec_uncorrectable(fec_uncorrectable),
    .fec_lane_symbols (fec_lane_symbols),
    .fec_half         (arrival_half),
    .codeword         (fec_codeword),
    .uncorrectable    (fec_uncorrectable_event),
    .corrected_symbols(fec_corrected_symbols),
    .histogram        (fec_histogram),
    .lane_symbols     (fec_lane_counts),
    .event_half       (fec_half)
  );

  // event router
  logic [COUNTER_BANKS-1:0]                     claim;
  logic [BANK_ADDR_BITS-1:0]                    claim_word;
  logic [COUNTER_BANKS-1:0]                     grant_next_valid;
  logic [COUNTER_BANKS-1:0][BANK_ADDR_BITS-1:0] grant_next_word;
  logic [COUNTER_BANKS-1:0][31:0]               amount;
  logic                                         queue_overflow;

  pmon_event_router u_event_router (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .block_count       (block_count),
    .errored_count     (errored_count),
    .sh_error_count    (sh_error_count),
    .hi_ber_event      (hi_ber_event),
    .decode_half       (decode_half),
    .framing_errors    (framing_errors),
    .framing_half      (framing_half),
    .frame_hits        (frame_hits),
    .frame_octets      (frame_octets),
    .frame_half        (frame_event_half),
    .lock_loss         (lock_loss),
    .sh_error          (sh_error),
    .sh_error_lane     (sh_error_lane),
    .lock_half         (lock_half),
    .bip_valid         (bip_valid),
    .bip_lane          (bip_lane),
    .bip_count         (bip_count),
    .align_half        (bip_half),
    .alignment_loss    (alignment_loss),
    .active_half       (active_half),
    .fec_codeword      (fec_codeword),
    .fec_uncorrectable (fec_uncorrectable_event),
    .fec_corrected     (fec_corrected_symbols),
    .fec_histogram     (fec_histogram),
    .fec_lane_symbols  (fec_lane_counts),
    .fec_half          (fec_half),
    .claim             (claim),
    .grant_next_valid  (grant_next_valid),
    .grant_next_word   (grant_next_word),
    .amount            (amount),
    .queue_overflow    (queue_overflow)
  );

  // counter banks
  logic [COUNTER_BANKS-1:0]       read_valid;
  logic [COUNTER_BANKS-1:0][63:0] read_value;

  for (genvar b = 0; b < COUNTER_BANKS; b++) begin : g_bank
    pmon_counter_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .grant_valid(grant_next_valid[b]),
      .grant_word (grant_next_word[b]),
      .claim      (claim[b]),
      .claim_word (claim_word),
      .amount     (amount[b]),
      .swap       (swap),
      .new_half   (arrival_half),
      .read_valid (read_valid[b]),
      .read_value (read_value[b])
    );
  end

  // counter readout
  logic        read_request;
  logic [6:0]  read_counter;
  logic        read_live;
  logic        read_done;
  logic [63:0] read_result;
  logic [15:0] read_interval;

  pmon_counter_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (read_request),
    .request_counter(read_counter),
    .request_live   (read_live),
    .swap           (swap),
    .arrival_half   (arrival_half),
    .guard_active   (guard_active),
    .interval       (interval),
    .claim          (claim),
    .claim_word     (claim_word),
    .read_valid     (read_valid),
    .read_value     (read_value),
    .done           (read_done),
    .value          (read_result),
    .value_interval (read_interval)
  );

  // every lane of the mode block locked
  logic all_locked;

  assign all_locked = mode_40g ? (&lane_locked[LANES_40G-1:0]) : (&lane_locked);

  // register chain node
  pmon_reg_node u_reg_node (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .reg_req_in       (reg_req_in),
    .reg_req_out      (reg_req_out),
    .reg_rsp_in       (reg_rsp_in),
    .reg_rsp_out      (reg_rsp_out),
    .mode_40g         (mode_40g),
    .enable           (enable),
    .restart          (restart),
    .am_spacing       (am_spacing),
    .ber_window       (ber_window),
    .ber_thresh       (ber_thresh),
    .max_len          (max_len),
    .aligned          (aligned),
    .hi_ber           (hi_ber),
    .all_locked       (all_locked),
    .active_half      (active_half),
    .guard_active     (guard_active),
    .lane_locked      (lane_locked),
    .am_locked        (am_locked),
    .lane_map         (lane_map),
    .interval         (interval),
    .tap_spacing_error(tap_spacing_error),
    .tap_lane_error   (tap_lane_error),
    .deskew_overflow  (deskew_overflow),
    .tick_ignored     (tick_ignored),
    .queue_overflow   (queue_overflow),
    .read_request     (read_request),
    .read_counter     (read_counter),
    .read_live        (read_live),
    .read_done        (read_done),
    .read_value       (read_result),
    .read_interval    (read_interval)
  );

  // alarms, all set in reset
  // A disabled client reads clear. The mask uses the enable register as it
  // is, with no stage of its own, so that the alarm path keeps its latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_out <= 3'b111;
    end
    else if (!enable) begin
      alarm_out <= 3'b000;
    end
    else begin
      alarm_out <= {hi_ber, ~aligned, ~all_locked};
    end
  end

endmodule
