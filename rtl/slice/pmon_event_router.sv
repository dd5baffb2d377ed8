// Event router and pending updates

module pmon_event_router
  import pmon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // decoder and BER monitor
  input  logic [1:0]      block_count,
  input  logic [1:0]      errored_count,
  input  logic [1:0]      sh_error_count,
  input  logic            hi_ber_event,
  input  logic            decode_half,
  input  logic [1:0]      framing_errors,
  input  logic            framing_half,

  // frame classification
  input  logic [C_BIN_FIRST+9:C_FRAMES_ALL] frame_hits,
  input  logic [15:0]     frame_octets,
  input  logic            frame_half,

  // block lock
  input  logic [1:0]      lock_loss,
  input  logic [1:0]      sh_error,
  input  logic [1:0][4:0] sh_error_lane,
  input  logic            lock_half,

  // alignment and deskew
  input  logic [1:0]      bip_valid,
  input  logic [1:0][4:0] bip_lane,
  input  logic [1:0][3:0] bip_count,
  input  logic            align_half,
  input  logic            alignment_loss,
  input  logic            active_half,

  // FEC statistics
  input  logic            fec_codeword,
  input  logic            fec_uncorrectable,
  input  logic [3:0]      fec_corrected,
  input  logic [15:0]     fec_histogram,
  input  logic [3:0][3:0] fec_lane_symbols,
  input  logic            fec_half,

  // counter banks
  input  logic [COUNTER_BANKS-1:0]                     claim,
  output logic [COUNTER_BANKS-1:0]                     grant_next_valid,
  output logic [COUNTER_BANKS-1:0][BANK_ADDR_BITS-1:0] grant_next_word,
  output logic [COUNTER_BANKS-1:0][31:0]               amount,
  output logic            queue_overflow
);

  // Size each pending register for its largest total over the longest wait.
  // The arbiter serves a non-empty register within one round of BANK_WORDS
  // grants, and the readout is assumed to take every other cycle of the bank
  // (a chain carries one request at a time, so it takes one in ten at most).
  // Four cycles cover the grant latency, so a register collects the events of
  // at most SERVICE_CYCLES cycles (260 with two banks, 132 with four).
  localparam int SERVICE_CYCLES = 2 * BANK_WORDS + 4;

  // largest addend of one cycle
  function automatic int max_addend(int counter);
    if (counter == C_OCTETS_ALL || counter == C_OCTETS_OK) begin
      return 65535;
    end
    if (counter >= C_BIP_ERRORS_FIRST && counter < C_SH_ERRORS_FIRST) begin
      return 16;
    end
    if (counter == C_FEC_CORRECTED_SYMBOLS) begin
      return 15;
    end
    if (counter >= C_FEC_LANE_SYMBOLS_FIRST && counter < C_BIP_ERRORS_FIRST) begin
      return 15;
    end
    if (counter == C_BLOCKS || counter == C_ERRORED_BLOCKS || counter == C_SYNC_HEADER_ERRORS) begin
      return 2;
    end
    if (counter == C_FRAMING_ERRORS || counter == C_BLOCK_LOCK_LOSSES) begin
      return 2;
    end
    if (counter >= C_SH_ERRORS_FIRST) begin
      return 2;
    end
    return 1;
  endfunction

  // Octets are bounded by the frames, not by 65,535 a cycle. At most one frame
  // ends a cycle, and a frame of L octets spans at least L/16 cycles because
  // the stream carries two 8-byte blocks a cycle. The frames that end in a
  // window of W cycles therefore add at most 65,535 (the first one, which may
  // have started earlier and saturated) plus 16 W, which is 69,695 for W = 260.
  function automatic int max_total(int counter);
    if (counter == C_OCTETS_ALL || counter == C_OCTETS_OK) begin
      return 65535 + 16 * SERVICE_CYCLES;
    end
    return max_addend(counter) * SERVICE_CYCLES;
  endfunction

  // input registers
  logic [1:0]      block_count_q;
  logic [1:0]      errored_count_q;
  logic [1:0]      sh_error_count_q;
  logic            hi_ber_event_q;
  logic            decode_half_q;
  logic [1:0]      framing_errors_q;
  logic            framing_half_q;
  logic [C_BIN_FIRST+9:C_FRAMES_ALL] frame_hits_q;
  logic [15:0]     frame_octets_q;
  logic            frame_half_q;
  logic [1:0]      lock_loss_q;
  logic [1:0]      sh_error_q;
  logic [1:0][4:0] sh_error_lane_q;
  logic            lock_half_q;
  logic [1:0]      bip_valid_q;
  logic [1:0][4:0] bip_lane_q;
  logic [1:0][3:0] bip_count_q;
  logic            align_half_q;
  logic            alignment_loss_q;
  logic            loss_half_q;
  logic            fec_codeword_q;
  logic            fec_uncorrectable_q;
  logic [3:0]      fec_corrected_q;
  logic [15:0]     fec_histogram_q;
  logic [3:0][3:0] fec_lane_symbols_q;
  logic            fec_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count_q <= '0;
      errored_count_q <= '0;
      sh_error_count_q <= '0;
      hi_ber_event_q <= 1'b0;
      framing_errors_q <= '0;
      frame_hits_q <= '0;
      lock_loss_q <= '0;
      sh_error_q <= '0;
      bip_valid_q <= '0;
      alignment_loss_q <= 1'b0;
      fec_codeword_q <= 1'b0;
      fec_uncorrectable_q <= 1'b0;
      fec_corrected_q <= '0;
      fec_histogram_q <= '0;
      fec_lane_symbols_q <= '0;
    end
    else begin
      block_count_q <= block_count;
      errored_count_q <= errored_count;
      sh_error_count_q <= sh_error_count;
      hi_ber_event_q <= hi_ber_event;
      framing_errors_q <= framing_errors;
      frame_hits_q <= frame_hits;
      lock_loss_q <= lock_loss;
      sh_error_q <= sh_error;
      bip_valid_q <= bip_valid;
      alignment_loss_q <= alignment_loss;
      fec_codeword_q <= fec_codeword;
      fec_uncorrectable_q <= fec_uncorrectable;
      fec_corrected_q <= fec_corrected;
      fec_histogram_q <= fec_histogram;
      fec_lane_symbols_q <= fec_lane_symbols;
    end
  end

  always_ff @(posedge clk) begin
    decode_half_q <= decode_half;
    framing_half_q <= framing_half;
    frame_octets_q <= frame_octets;
    frame_half_q <= frame_half;
    sh_error_lane_q <= sh_error_lane;
    lock_half_q <= lock_half;
    bip_lane_q <= bip_lane;
    bip_count_q <= bip_count;
    align_half_q <= align_half;
    loss_half_q <= active_half;
    fec_half_q <= fec_half;
  end

  // addend and half of each counter this cycle
  logic [15:0] event_amount [C_USED];
  logic        event_half [C_USED];

  always_comb begin
    for (int c = 0; c < C_USED; c++) begin
      event_amount[c] = '0;
      event_half[c] = 1'b0;
    end

    event_amount[C_BLOCKS] = 16'(block_count_q);
    event_half[C_BLOCKS] = decode_half_q;
    event_amount[C_ERRORED_BLOCKS] = 16'(errored_count_q);
    event_half[C_ERRORED_BLOCKS] = decode_half_q;
    event_amount[C_SYNC_HEADER_ERRORS] = 16'(sh_error_count_q);
    event_half[C_SYNC_HEADER_ERRORS] = decode_half_q;
    event_amount[C_HI_BER_EVENTS] = 16'(hi_ber_event_q);
    event_half[C_HI_BER_EVENTS] = decode_half_q;
    event_amount[C_FRAMING_ERRORS] = 16'(framing_errors_q);
    event_half[C_FRAMING_ERRORS] = framing_half_q;

    for (int c = C_FRAMES_ALL; c <= C_BIN_FIRST + 9; c++) begin
      event_amount[c] = 16'(frame_hits_q[c]);
      event_half[c] = frame_half_q;
    end
    event_amount[C_OCTETS_ALL] = frame_hits_q[C_OCTETS_ALL] ? frame_octets_q : 16'd0;
    event_amount[C_OCTETS_OK] = frame_hits_q[C_OCTETS_OK] ? frame_octets_q : 16'd0;

    event_amount[C_BLOCK_LOCK_LOSSES] = 16'(lock_loss_q[0]) + 16'(lock_loss_q[1]);
    event_half[C_BLOCK_LOCK_LOSSES] = lock_half_q;
    event_amount[C_ALIGNMENT_LOSSES] = 16'(alignment_loss_q);
    event_half[C_ALIGNMENT_LOSSES] = loss_half_q;

    event_amount[C_FEC_CODEWORDS] = 16'(fec_codeword_q);
    event_half[C_FEC_CODEWORDS] = fec_half_q;
    event_amount[C_FEC_UNCORRECTABLE] = 16'(fec_uncorrectable_q);
    event_half[C_FEC_UNCORRECTABLE] = fec_half_q;
    event_amount[C_FEC_CORRECTED_SYMBOLS] = 16'(fec_corrected_q);
    event_half[C_FEC_CORRECTED_SYMBOLS] = fec_half_q;
    for (int k = 0; k < 16; k++) begin
      event_amount[C_FEC_HIST_FIRST+k] = 16'(fec_histogram_q[k]);
      event_half[C_FEC_HIST_FIRST+k] = fec_half_q;
    end
    for (int i = 0; i < 4; i++) begin
      event_amount[C_FEC_LANE_SYMBOLS_FIRST+i] = 16'(fec_lane_symbols_q[i]);
      event_half[C_FEC_LANE_SYMBOLS_FIRST+i] = fec_half_q;
    end

    // both slots may name one lane, so the addends are summed
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (bip_valid_q[slot] && bip_lane_q[slot] == 5'(lane)) begin
          event_amount[C_BIP_ERRORS_FIRST+lane] = event_amount[C_BIP_ERRORS_FIRST+lane] + 16'(bip_count_q[slot]);
        end
        if (sh_error_q[slot] && sh_error_lane_q[slot] == 5'(lane)) begin
          event_amount[C_SH_ERRORS_FIRST+lane] = event_amount[C_SH_ERRORS_FIRST+lane] + 16'd1;
        end
      end
      event_half[C_BIP_ERRORS_FIRST+lane] = align_half_q;
      event_half[C_SH_ERRORS_FIRST+lane] = lock_half_q;
    end
  end

  // grants in the issue cycle
  logic [COUNTER_BANKS-1:0][BANK_ADDR_BITS-1:0] grant_word;
  logic [COUNTER_BANKS-1:0][BANK_WORDS-1:0]     grant_onehot;

  // pending registers, two a counter
  logic [31:0] pending_wide [COUNTER_BANKS][BANK_WORDS];
  logic        nonempty [COUNTER_BANKS][BANK_WORDS];
  logic        overflow [C_USED];

  for (genvar c = 0; c < C_USED; c++) begin : g_counter
    localparam int WIDTH = $clog2(max_total(c) + 1);
    localparam int ADDEND_BITS = $clog2(max_addend(c) + 1);
    localparam int BANK = c % COUNTER_BANKS;
    localparam int LOCAL = c / COUNTER_BANKS;

    logic             gated_clk;
    logic             active;
    logic [1:0]       take;
    logic [ADDEND_BITS-1:0] addend;
    logic [1:0]       granted;
    logic [1:0][WIDTH-1:0] pending;
    logic [1:0][WIDTH:0]   sum;
    logic [1:0]       waiting;

    // Register the addend and its half ahead of the accumulate, so that the
    // pending loop starts from flops of its own and not from the shared halves.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take <= 2'b00;
      end
      else begin
        take[0] <= (event_amount[c] != 16'd0) & ~event_half[c];
        take[1] <= (event_amount[c] != 16'd0) & event_half[c];
      end
    end

    // a one-bit addend is the take flag itself
    if (ADDEND_BITS > 1) begin : g_addend
      always_ff @(posedge clk) begin
        addend <= ADDEND_BITS'(event_amount[c]);
      end
    end
    else begin : g_unit
      assign addend = 1'b1;
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int WORD = h * COUNTERS_PER_BANK + LOCAL;

      // drain the whole register when granted
      assign granted[h] = grant_onehot[BANK][WORD];
      assign sum[h] = (granted[h] ? '0 : {1'b0, pending[h]}) + (take[h] ? (WIDTH+1)'(addend) : '0);

      assign pending_wide[BANK][WORD] = 32'(pending[h]);
      assign nonempty[BANK][WORD] = waiting[h];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting[h] <= 1'b0;
        end
        else begin
          waiting[h] <= take[h] | (waiting[h] & ~granted[h]);
        end
      end
    end

    // register the carry out of the pair ahead of the wide OR
    logic carry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= 1'b0;
      end
      else begin
        carry <= sum[0][WIDTH] | sum[1][WIDTH];
      end
    end

    assign overflow[c] = carry;

    // gate the pending pair unless it changes
    assign active = (take != 2'b00) | (granted != 2'b00) | ~rst_n;

    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (active),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        pending <= '0;
      end
      else begin
        pending[0] <= sum[0][WIDTH-1:0];
        pending[1] <= sum[1][WIDTH-1:0];
      end
    end
  end

  // reserved counters never wait
  for (genvar c = C_USED; c < COUNTERS; c++) begin : g_reserved
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign pending_wide[c % COUNTER_BANKS][h * COUNTERS_PER_BANK + c / COUNTER_BANKS] = '0;
      assign nonempty[c % COUNTER_BANKS][h * COUNTERS_PER_BANK + c / COUNTER_BANKS] = 1'b0;
    end
  end

  // one arbiter a bank
  for (genvar b = 0; b < COUNTER_BANKS; b++) begin : g_bank
    logic [BANK_WORDS-1:0] request;

    always_comb begin
      for (int w = 0; w < BANK_WORDS; w++) begin
        request[w] = nonempty[b][w] & ~grant_onehot[b][w];
      end
    end

    pmon_router_arbiter #(
      .WIDTH(BANK_WORDS)
    ) u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (request),
      .block      (claim[b]),
      .next_valid (grant_next_valid[b]),
      .next_index (grant_next_word[b]),
      .grant_index(grant_word[b]),
      .grant_onehot(grant_onehot[b])
    );

    assign amount[b] = pending_wide[b][grant_word[b]];
  end

  // flag an overflow, which sizing should make impossible
  logic overflow_any;

  always_comb begin
    overflow_any = 1'b0;
    for (int c = 0; c < C_USED; c++) begin
      overflow_any = overflow_any | overflow[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_overflow <= 1'b0;
    end
    else begin
      queue_overflow <= overflow_any;
    end
  end

endmodule
