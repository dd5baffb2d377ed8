// Event router test

module pmon_event_router_tb;
  import pmon_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [1:0]      block_count = '0;
  logic [1:0]      errored_count = '0;
  logic [1:0]      sh_error_count = '0;
  logic            hi_ber_event = 1'b0;
  logic            decode_half = 1'b0;
  logic [1:0]      framing_errors = '0;
  logic            framing_half = 1'b0;
  logic [C_BIN_FIRST+9:C_FRAMES_ALL] frame_hits = '0;
  logic [15:0]     frame_octets = '0;
  logic            frame_half = 1'b0;
  logic [1:0]      lock_loss = '0;
  logic [1:0]      sh_error = '0;
  logic [1:0][4:0] sh_error_lane = '0;
  logic            lock_half = 1'b0;
  logic [1:0]      bip_valid = '0;
  logic [1:0][4:0] bip_lane = '0;
  logic [1:0][3:0] bip_count = '0;
  logic            align_half = 1'b0;
  logic            alignment_loss = 1'b0;
  logic            active_half = 1'b0;
  logic            fec_codeword = 1'b0;
  logic            fec_uncorrectable = 1'b0;
  logic [3:0]      fec_corrected = '0;
  logic [15:0]     fec_histogram = '0;
  logic [3:0][3:0] fec_lane_symbols = '0;
  logic            fec_half = 1'b0;

  logic [COUNTER_BANKS-1:0]                     claim = '0;
  logic [COUNTER_BANKS-1:0]                     grant_next_valid;
  logic [COUNTER_BANKS-1:0][BANK_ADDR_BITS-1:0] grant_next_word;
  logic [COUNTER_BANKS-1:0][31:0]               amount;
  logic                                         queue_overflow;

  pmon_event_router dut (.*, .scan_en(1'b0));

  // totals sent and totals granted, by counter and half
  longint sent [COUNTERS][2];
  longint taken [COUNTERS][2];
  int errors = 0;
  int overflows = 0;

  task automatic add(input int counter, input logic half, input int value);
    sent[counter][half] += longint'(value);
    owe(counter, half, value);
  endtask

  // Events still owed by each pending register: the grant count of the bank
  // when the event was sent, and the running total that serves it.
  typedef struct {
    longint grants;
    longint total;
  } owed_t;

  owed_t  owed [COUNTERS][2][$];
  longint grants [COUNTER_BANKS];
  longint worst_grants = 0;
  longint largest_octets = 0;
  int     late = 0;

  // A register must be served within one round of the bank's words, plus the
  // four grants that can pass while its first event climbs to the arbiter.
  localparam int GRANT_LIMIT = BANK_WORDS + 4;

  task automatic owe(input int counter, input logic half, input int value);
    owed_t entry;
    if (value != 0) begin
      entry.grants = grants[counter % COUNTER_BANKS];
      entry.total = sent[counter][half];
      owed[counter][half].push_back(entry);
    end
  endtask

  // issue-cycle view of each bank
  logic [COUNTER_BANKS-1:0]                     issue = '0;
  logic [COUNTER_BANKS-1:0][BANK_ADDR_BITS-1:0] issue_word = '0;

  always @(posedge clk) begin
    for (int b = 0; b < COUNTER_BANKS; b++) begin
      if (issue[b]) begin
        int word;
        int counter;
        int half;
        word = int'(issue_word[b]);
        counter = (word % COUNTERS_PER_BANK) * COUNTER_BANKS + b;
        half = word / COUNTERS_PER_BANK;
        grants[b]++;
        taken[counter][half] += longint'(amount[b]);
        if ((counter == C_OCTETS_ALL || counter == C_OCTETS_OK) && longint'(amount[b]) > largest_octets) begin
          largest_octets = longint'(amount[b]);
        end
        while (owed[counter][half].size() > 0 && owed[counter][half][0].total <= taken[counter][half]) begin
          longint waited;
          waited = grants[b] - owed[counter][half][0].grants;
          if (waited > worst_grants) begin
            worst_grants = waited;
          end
          if (waited > GRANT_LIMIT && late < 10) begin
            $display("ERROR: counter %0d half %0d served after %0d grants", counter, half, waited);
          end
          if (waited > GRANT_LIMIT) begin
            late++;
          end
          void'(owed[counter][half].pop_front());
        end
      end
    end
    issue <= grant_next_valid & ~claim;
    issue_word <= grant_next_word;
    if (queue_overflow) begin
      overflows++;
    end
  end

  // Frames end at most one a cycle, and a frame of L octets ends at least
  // L/16 cycles after the one before it, as two blocks a cycle allow.
  longint cycle = 0;
  longint last_end = 0;
  int     next_length = 64;
  int     jumbo_share = 5;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < jumbo_share) begin
      return 65535;
    end
    if (pick < 25) begin
      return $urandom_range(1, 63);
    end
    if (pick < 85) begin
      return $urandom_range(64, 1518);
    end
    return $urandom_range(1519, 16383);
  endfunction

  task automatic frame_end();
    if (cycle - last_end >= longint'((next_length + 15) / 16)) begin
      frame_hits = 22'($urandom) | 22'(1 << (C_OCTETS_ALL - C_FRAMES_ALL));
      frame_octets = 16'(next_length);
      last_end = cycle;
      next_length = random_length();
    end
  endtask

  // one cycle of random events, recorded in the totals
  task automatic random_events;
    @(negedge clk);
    block_count = 2'($urandom_range(0, 2));
    errored_count = 2'($urandom_range(0, 2));
    sh_error_count = 2'($urandom_range(0, 2));
    decode_half = 1'($urandom);
    hi_ber_event = 1'($urandom);
    framing_errors = 2'($urandom_range(0, 2));
    framing_half = 1'($urandom);
    frame_hits = '0;
    frame_end();
    frame_half = 1'($urandom);
    lock_loss = 2'($urandom);
    sh_error = 2'($urandom);
    sh_error_lane[0] = 5'($urandom_range(0, 19));
    sh_error_lane[1] = ($urandom_range(0, 3) == 0) ? sh_error_lane[0] : 5'($urandom_range(0, 19));
    lock_half = 1'($urandom);
    bip_valid = 2'($urandom);
    bip_lane[0] = 5'($urandom_range(0, 19));
    bip_lane[1] = ($urandom_range(0, 3) == 0) ? bip_lane[0] : 5'($urandom_range(0, 19));
    bip_count[0] = 4'($urandom_range(0, 8));
    bip_count[1] = 4'($urandom_range(0, 8));
    align_half = 1'($urandom);
    alignment_loss = 1'($urandom);
    active_half = 1'($urandom);
    fec_codeword = 1'($urandom);
    fec_uncorrectable = 1'($urandom);
    fec_corrected = 4'($urandom);
    fec_histogram = 16'($urandom);
    fec_lane_symbols = 16'($urandom);
    fec_half = 1'($urandom);

    add(C_BLOCKS, decode_half, int'(block_count));
    add(C_ERRORED_BLOCKS, decode_half, int'(errored_count));
    add(C_SYNC_HEADER_ERRORS, decode_half, int'(sh_error_count));
    add(C_HI_BER_EVENTS, decode_half, int'(hi_ber_event));
    add(C_FRAMING_ERRORS, framing_half, int'(framing_errors));
    for (int c = C_FRAMES_ALL; c <= C_BIN_FIRST + 9; c++) begin
      if (c == C_OCTETS_ALL || c == C_OCTETS_OK) begin
        add(c, frame_half, frame_hits[c] ? int'(frame_octets) : 0);
      end
      else begin
        add(c, frame_half, int'(frame_hits[c]));
      end
    end
    add(C_BLOCK_LOCK_LOSSES, lock_half, int'(lock_loss[0]) + int'(lock_loss[1]));
    add(C_ALIGNMENT_LOSSES, active_half, int'(alignment_loss));
    add(C_FEC_CODEWORDS, fec_half, int'(fec_codeword));
    add(C_FEC_UNCORRECTABLE, fec_half, int'(fec_uncorrectable));
    add(C_FEC_CORRECTED_SYMBOLS, fec_half, int'(fec_corrected));
    for (int k = 0; k < 16; k++) begin
      add(C_FEC_HIST_FIRST + k, fec_half, int'(fec_histogram[k]));
    end
    for (int i = 0; i < 4; i++) begin
      add(C_FEC_LANE_SYMBOLS_FIRST + i, fec_half, int'(fec_lane_symbols[i]));
    end
    for (int s = 0; s < 2; s++) begin
      if (sh_error[s]) begin
        add(C_SH_ERRORS_FIRST + int'(sh_error_lane[s]), lock_half, 1);
      end
      if (bip_valid[s]) begin
        add(C_BIP_ERRORS_FIRST + int'(bip_lane[s]), align_half, int'(bip_count[s]));
      end
    end
  endtask

  task automatic quiet;
    @(negedge clk);
    block_count = '0;
    errored_count = '0;
    sh_error_count = '0;
    hi_ber_event = 1'b0;
    framing_errors = '0;
    frame_hits = '0;
    lock_loss = '0;
    sh_error = '0;
    bip_valid = '0;
    alignment_loss = 1'b0;
    fec_codeword = 1'b0;
    fec_uncorrectable = 1'b0;
    fec_corrected = '0;
    fec_histogram = '0;
    fec_lane_symbols = '0;
  endtask

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      for (int h = 0; h < 2; h++) begin
        sent[c][h] = 0;
        taken[c][h] = 0;
      end
    end
    $display("router test: %0d banks", COUNTER_BANKS);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // all events at full rate, readouts taking up to every other cycle
    $display("step: random events with readout claims");
    for (int i = 0; i < 20000; i++) begin
      random_events();
      claim = '0;
      if ($urandom_range(0, 2) == 0) begin
        claim[$urandom_range(0, COUNTER_BANKS - 1)] = 1'b1;
      end
      if (i % 4000 < 600) begin
        for (int b = 0; b < COUNTER_BANKS; b++) begin
          claim[b] = (i % 2 == 0);
        end
      end
    end
    quiet();
    claim = '0;
    repeat (600) @(negedge clk);

    // Send a saturated frame, then 64-octet frames as fast as allowed, with
    // readout on every other cycle of every bank, so that the octet registers
    // approach 65,535 plus 16 a cycle.
    $display("step: densest octets with readout on every other cycle");
    jumbo_share = 0;
    for (int i = 0; i < 12; i++) begin
      next_length = 65535;
      for (int k = 0; k < 4200 + 37 * i; k++) begin
        random_events();
        if (next_length != 65535) begin
          next_length = 64;
        end
        for (int b = 0; b < COUNTER_BANKS; b++) begin
          claim[b] = (k % 2 == 0);
        end
      end
    end
    quiet();
    claim = '0;
    repeat (600) @(negedge clk);

    $display("step: compare totals");
    for (int c = 0; c < COUNTERS; c++) begin
      for (int h = 0; h < 2; h++) begin
        if (sent[c][h] != taken[c][h]) begin
          $display("ERROR: counter %0d half %0d sent %0d taken %0d", c, h, sent[c][h], taken[c][h]);
          errors++;
        end
      end
    end
    if (overflows != 0) begin
      $display("ERROR: overflow flagged %0d times under legal traffic", overflows);
      errors++;
    end
    $display("step: longest wait %0d grants, limit %0d", worst_grants, GRANT_LIMIT);
    $display("step: largest octet drain %0d", largest_octets);
    if (late != 0) begin
      $display("ERROR: %0d events served later than one round", late);
      errors++;
    end

    // a bank blocked for good must overflow its pending registers
    $display("step: blocked bank overflows");
    claim = '1;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      hi_ber_event = 1'b1;
    end
    quiet();
    repeat (4) @(negedge clk);
    if (overflows == 0) begin
      $display("ERROR: overflow not flagged");
      errors++;
    end

    $display("router test: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
