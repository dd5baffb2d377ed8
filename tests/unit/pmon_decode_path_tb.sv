// Decode path smoke bench

module pmon_decode_path_tb;

  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  typedef struct {
    logic [1:0]       valid;
    logic [1:0][1:0]  header;
    logic [1:0][63:0] payload;
    logic             half;
    logic             restart;
  } cycle_t;

  typedef struct packed {
    int         length;
    logic       good;
    logic [1:0] class_code;
    logic       half;
  } frame_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stream_restart = 1'b0;
  logic [1:0]       in_valid = '0;
  logic [1:0][1:0]  in_header = '0;
  logic [1:0][63:0] in_payload = '0;
  logic             in_half = 1'b0;
  logic [1:0]       block_count;
  logic [1:0]       errored_count;
  logic [1:0]       sh_error_count;
  logic             decode_half;
  logic             hi_ber;
  logic             hi_ber_event;
  logic             frame_valid;
  logic [15:0]      frame_length;
  logic             frame_fcs_good;
  logic [1:0]       frame_class;
  logic             frame_half;
  logic [1:0]       framing_errors;
  logic             framing_half;

  pmon_decode_path u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stream_restart(stream_restart),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .in_payload    (in_payload),
    .in_half       (in_half),
    .ber_window    (20'd781250),
    .ber_thresh    (10'd97),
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

  always #1 clk = ~clk;

  // Software CRC-32, reflected, register not inverted
  function automatic logic [31:0] crc_update(logic [31:0] state, logic [7:0] value);
    logic [31:0] result;
    result = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  // Stream under construction
  cycle_t cycles[$];
  cycle_t pending;
  int     slot = 0;
  logic   half = 1'b0;
  int     break_check = 0;

  task automatic clear_pending();
    pending.valid = '0;
    pending.header = '0;
    pending.payload = '0;
    pending.half = half;
    pending.restart = 1'b0;
  endtask

  task automatic commit();
    pending.half = half;
    cycles.push_back(pending);
    clear_pending();
    slot = 0;
  endtask

  task automatic push_block(logic [1:0] header, logic [63:0] payload);
    pending.valid[slot] = 1'b1;
    pending.header[slot] = header;
    pending.payload[slot] = payload;
    if (slot == 1) commit();
    else slot = 1;
  endtask

  task automatic push_idle();
    push_block(HEADER_CONTROL, 64'h1E);
  endtask

  task automatic push_gap();
    if (slot == 1) push_idle();
    commit();
  endtask

  // Restart between cycles; the next cycle carries only slot 1
  task automatic push_restart();
    if (slot == 1) push_idle();
    pending.restart = 1'b1;
    commit();
    slot = 1;
  endtask

  task automatic toggle_half();
    if (slot == 1) push_idle();
    half = ~half;
  endtask

  task automatic push_start();
    push_block(HEADER_CONTROL, 64'hD555555555555578);
  endtask

  // Send bytes as data blocks and a terminate
  task automatic push_bytes(ref logic [7:0] bytes[$]);
    int count;
    int index;
    logic [7:0] term_types[8];
    logic [63:0] word;
    term_types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    count = bytes.size();
    index = 0;
    while (count - index >= 8) begin
      for (int b = 0; b < 8; b++) word[8 * b +: 8] = bytes[index + b];
      push_block(HEADER_DATA, word);
      index += 8;
    end
    // Fill the bytes after the frame with noise, which the path must ignore
    word = {$urandom, $urandom};
    word[7:0] = term_types[count - index];
    for (int b = 0; b < count - index; b++) word[8 * (b + 1) +: 8] = bytes[index + b];
    push_block(HEADER_CONTROL, word);
  endtask

  // Build a frame of a given length, class and FCS
  task automatic make_frame(int length, int class_code, logic good, ref logic [7:0] bytes[$]);
    logic [31:0] crc;
    bytes.delete();
    for (int i = 0; i < length; i++) bytes.push_back(8'($urandom));
    if (length >= 6) begin
      case (class_code)
        0: bytes[0][0] = 1'b0;
        1: begin
          bytes[0][0] = 1'b1;
          bytes[1] = 8'h5E;
        end
        default: for (int i = 0; i < 6; i++) bytes[i] = 8'hFF;
      endcase
    end
    if (length >= 4) begin
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < length - 4; i++) crc = crc_update(crc, bytes[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) bytes[length - 4 + i] = crc[8 * i +: 8];
    end
    if (!good) begin
      int position;
      int bit_index;
      position = int'($urandom_range(length - 1));
      bit_index = int'($urandom_range(7));
      bytes[position][bit_index] = ~bytes[position][bit_index];
    end
  endtask

  task automatic push_frame(int length, int class_code, logic good);
    logic [7:0] bytes[$];
    make_frame(length, class_code, good, bytes);
    push_start();
    push_bytes(bytes);
  endtask

  // Reference model over the stream, block by block
  frame_t expected_frames[$];
  int     expected_framing[2];
  int     expected_blocks[2];
  int     expected_errored[2];
  int     expected_sh[2];
  int     ends_covered[2][8];
  int     good_frames;

  task automatic run_model();
    logic       in_frame;
    logic [7:0] bytes[$];
    in_frame = 1'b0;
    foreach (cycles[c]) begin
      if (cycles[c].restart) in_frame = 1'b0;
      for (int s = 0; s < 2; s++) begin
        logic [1:0]  header;
        logic [63:0] payload;
        logic [7:0]  block_type;
        logic        h;
        logic        data;
        logic        start;
        logic        term;
        logic        errored;
        int          term_bytes;
        if (!cycles[c].valid[s]) continue;
        header = cycles[c].header[s];
        payload = cycles[c].payload[s];
        block_type = payload[7:0];
        h = cycles[c].half;
        data = header == HEADER_DATA;
        start = 1'b0;
        term = 1'b0;
        errored = 1'b0;
        term_bytes = 0;
        if (header == 2'b00 || header == 2'b11) begin
          errored = 1'b1;
          expected_sh[h]++;
        end else if (header == HEADER_CONTROL) begin
          case (block_type)
            8'h78: start = 1'b1;
            8'h4B: ;
            8'h1E: begin
              for (int k = 0; k < 8; k++) begin
                logic [6:0] character;
                character = payload[8 + 7 * k +: 7];
                if (character != 7'h00 && character != 7'h1E) errored = 1'b1;
              end
            end
            8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: begin
              term = 1'b1;
              for (int n = 0; n < 8; n++) begin
                logic [7:0] types[8];
                types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
                if (types[n] == block_type) term_bytes = n;
              end
            end
            default: errored = 1'b1;
          endcase
        end
        expected_blocks[h]++;
        if (errored) expected_errored[h]++;

        if (in_frame) begin
          if (data) begin
            for (int b = 0; b < 8; b++) bytes.push_back(payload[8 * b +: 8]);
          end else if (term) begin
            frame_t frame;
            logic [31:0] crc;
            for (int b = 0; b < term_bytes; b++) bytes.push_back(payload[8 * (b + 1) +: 8]);
            crc = 32'hFFFFFFFF;
            foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
            frame.length = bytes.size() > 65535 ? 65535 : bytes.size();
            frame.good = (crc == RESIDUE) ^ (break_check != 0);
            if (bytes.size() >= 6 && bytes[0] == 8'hFF && bytes[1] == 8'hFF && bytes[2] == 8'hFF
                && bytes[3] == 8'hFF && bytes[4] == 8'hFF && bytes[5] == 8'hFF) frame.class_code = 2;
            else if (bytes.size() >= 1 && bytes[0][0]) frame.class_code = 1;
            else frame.class_code = 0;
            frame.half = h;
            expected_frames.push_back(frame);
            ends_covered[s][term_bytes]++;
            if (frame.good) good_frames++;
            in_frame = 1'b0;
          end else begin
            expected_framing[h]++;
            in_frame = start;
            bytes.delete();
          end
        end else begin
          if (data || term) expected_framing[h]++;
          else if (start) begin
            in_frame = 1'b1;
            bytes.delete();
          end
        end
      end
    end
  endtask

  // Collect what the path reports
  frame_t seen_frames[$];
  int     unknown_outputs;
  int     seen_framing[2];
  int     seen_blocks[2];
  int     seen_errored[2];
  int     seen_sh[2];

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({block_count, errored_count, sh_error_count, decode_half, hi_ber, hi_ber_event,
                      frame_valid, frame_length, frame_fcs_good, frame_class, frame_half,
                      framing_errors, framing_half})) unknown_outputs++;
      if (frame_valid) begin
        frame_t frame;
        frame.length = int'(frame_length);
        frame.good = frame_fcs_good;
        frame.class_code = frame_class;
        frame.half = frame_half;
        seen_frames.push_back(frame);
      end
      seen_framing[framing_half] += int'(framing_errors);
      seen_blocks[decode_half] += int'(block_count);
      seen_errored[decode_half] += int'(errored_count);
      seen_sh[decode_half] += int'(sh_error_count);
    end
  end

  // Scenarios
  task automatic build_stream();
    logic [7:0] bytes[$];

    $display("building: lengths 1 to 200, good and bad, both start slots");
    for (int length = 1; length <= 200; length++) begin
      for (int variant = 0; variant < 4; variant++) begin
        for (int i = 0; i < variant / 2; i++) push_idle();
        push_frame(length, length % 3, variant[0]);
        push_idle();
      end
    end

    $display("building: long and saturating frames");
    push_frame(1518, 0, 1'b1);
    push_idle();
    push_frame(1518, 1, 1'b0);
    push_frame(9216, 2, 1'b1);
    push_idle();
    push_frame(9216, 0, 1'b0);
    push_frame(70000, 1, 1'b1);
    push_frame(65535, 0, 1'b1);

    $display("building: back-to-back frames");
    for (int i = 0; i < 400; i++) push_frame(int'($urandom_range(64, 90)), i % 3, i[2]);

    $display("building: aborted frames and stray blocks");
    for (int i = 0; i < 120; i++) begin
      make_frame(int'($urandom_range(20, 80)), 0, 1'b1, bytes);
      push_start();
      for (int b = 0; b < 2 + i % 3; b++) push_block(HEADER_DATA, {$urandom, $urandom});
      case (i % 8)
        0: push_block(2'b00, {$urandom, $urandom});
        1: push_block(2'b11, 64'h1E);
        2: push_idle();
        3: push_block(HEADER_CONTROL, 64'h4B);
        4: push_start();
        5: push_block(HEADER_CONTROL, 64'h2D);
        6: push_block(HEADER_CONTROL, 64'h0700_001E);
        default: push_block(HEADER_CONTROL, {$urandom, 24'd0, 8'h1E});
      endcase
      push_bytes(bytes);
      push_block(HEADER_DATA, {$urandom, $urandom});
      if (i % 5 == 0) push_gap();
    end

    $display("building: gaps inside frames and a half change");
    for (int i = 0; i < 60; i++) begin
      make_frame(int'($urandom_range(30, 300)), i % 3, i[1], bytes);
      push_start();
      for (int b = 0; b + 8 <= bytes.size(); b += 8) begin
        if ($urandom_range(3) == 0) push_gap();
        push_block(HEADER_DATA, {bytes[b + 7], bytes[b + 6], bytes[b + 5], bytes[b + 4],
                                 bytes[b + 3], bytes[b + 2], bytes[b + 1], bytes[b]});
      end
      begin
        logic [7:0] tail[$];
        for (int b = (bytes.size() / 8) * 8; b < bytes.size(); b++) tail.push_back(bytes[b]);
        // Send only the terminate for the bytes left over
        push_bytes(tail);
      end
      if (i == 30) toggle_half();
    end

    $display("building: restarts inside and between frames");
    for (int i = 0; i < 40; i++) begin
      push_frame(int'($urandom_range(40, 120)), 0, 1'b1);
      push_start();
      push_block(HEADER_DATA, {$urandom, $urandom});
      push_restart();
      if (i % 2 == 0) push_block(HEADER_DATA, {$urandom, $urandom});
      push_frame(int'($urandom_range(1, 70)), 2, 1'b1);
      push_idle();
    end
    toggle_half();
    push_frame(100, 1, 1'b1);
    push_gap();
  endtask

  initial begin
    int errors;
    logic [7:0] bytes[$];
    logic [31:0] crc;

    if ($value$plusargs("break=%d", break_check)) $display("check deliberately broken");

    // Confirm the residue with the software CRC
    make_frame(64, 0, 1'b1, bytes);
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
    if (crc != RESIDUE || ~crc != 32'h2144DF1C) begin
      $display("FAIL: software residue 0x%08h", crc);
      $fatal(1);
    end

    clear_pending();
    build_stream();
    run_model();
    $display("stream: %0d cycles, %0d frames expected", cycles.size(), expected_frames.size());

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    foreach (cycles[c]) begin
      @(negedge clk);
      in_valid = cycles[c].valid;
      in_header = cycles[c].header;
      in_payload = cycles[c].payload;
      in_half = cycles[c].half;
      stream_restart = cycles[c].restart;
      if (c % 20000 == 0) $display("driving cycle %0d", c);
    end
    @(negedge clk);
    in_valid = '0;
    stream_restart = 1'b0;
    repeat (20) @(negedge clk);

    // Compare
    errors = 0;
    if (seen_frames.size() != expected_frames.size()) begin
      $display("FAIL: %0d frames seen, %0d expected", seen_frames.size(), expected_frames.size());
      errors++;
    end
    for (int i = 0; i < seen_frames.size() && i < expected_frames.size(); i++) begin
      if (seen_frames[i] != expected_frames[i]) begin
        if (errors < 10) begin
          $display("FAIL: frame %0d seen length %0d good %0d class %0d half %0d, expected %0d %0d %0d %0d",
                   i, seen_frames[i].length, seen_frames[i].good, seen_frames[i].class_code,
                   seen_frames[i].half, expected_frames[i].length, expected_frames[i].good,
                   expected_frames[i].class_code, expected_frames[i].half);
        end
        errors++;
      end
    end
    for (int h = 0; h < 2; h++) begin
      $display("half %0d: blocks %0d, errored %0d, sync header errors %0d, framing errors %0d",
               h, seen_blocks[h], seen_errored[h], seen_sh[h], seen_framing[h]);
      if (seen_blocks[h] != expected_blocks[h]) begin
        $display("FAIL: half %0d blocks %0d, expected %0d", h, seen_blocks[h], expected_blocks[h]);
        errors++;
      end
      if (seen_errored[h] != expected_errored[h]) begin
        $display("FAIL: half %0d errored %0d, expected %0d", h, seen_errored[h], expected_errored[h]);
        errors++;
      end
      if (seen_sh[h] != expected_sh[h]) begin
        $display("FAIL: half %0d sync header errors %0d, expected %0d", h, seen_sh[h], expected_sh[h]);
        errors++;
      end
      if (seen_framing[h] != expected_framing[h]) begin
        $display("FAIL: half %0d framing errors %0d, expected %0d", h, seen_framing[h], expected_framing[h]);
        errors++;
      end
    end

    if (unknown_outputs != 0) begin
      $display("FAIL: unknown outputs in %0d cycles after reset", unknown_outputs);
      errors++;
    end

    // Require every end position and both FCS results
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 8; n++) begin
        if (ends_covered[s][n] == 0) begin
          $display("FAIL: no frame ends in slot %0d with %0d terminate bytes", s, n);
          errors++;
        end
      end
    end
    $display("frames with good FCS %0d, with bad FCS %0d", good_frames, expected_frames.size() - good_frames);
    if (good_frames == 0 || good_frames == expected_frames.size()) begin
      $display("FAIL: the stream lacks good or bad frames");
      errors++;
    end

    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS: %0d frames checked", seen_frames.size());
    $finish;
  end

endmodule
