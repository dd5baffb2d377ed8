// CRC-32 check over 16 bytes a cycle

module pmon_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first_low,
  input  logic         in_first_high,
  input  logic         in_last,
  input  logic [3:0]   in_end,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Run the reflected CRC over the first bits of data, least significant first
  function automatic logic [31:0] crc_bits(input logic [31:0] state,
                                           input logic [127:0] data,
                                           input int bits);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 128; i++) begin
      if (i < bits) begin
        if (value[0] ^ data[i]) value = (value >> 1) ^ POLYNOMIAL;
        else value = value >> 1;
      end
    end
    return value;
  endfunction

  // Build the state part of a 16-byte step, one row a state bit
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column = crc_bits(32'd1 << j, 128'd0, 128);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  // Build the data part of a 16-byte step, one row a state bit
  function automatic logic [31:0][127:0] data_rows();
    logic [31:0][127:0] rows;
    for (int k = 0; k < 128; k++) begin
      logic [31:0] column;
      column = crc_bits(32'd0, 128'd1 << k, 128);
      for (int i = 0; i < 32; i++) rows[i][k] = column[i];
    end
    return rows;
  endfunction

  // Build the expected state for a frame that ends at each byte of the word.
  // The zero bytes after the end still advance the state, so the residue is
  // advanced over the same bytes.
  function automatic logic [15:0][31:0] end_residues();
    logic [15:0][31:0] table_value;
    for (int e = 0; e < 16; e++) table_value[e] = crc_bits(RESIDUE, 128'd0, 8 * (16 - e));
    return table_value;
  endfunction

  localparam logic [31:0][31:0] STATE_ROWS = state_rows();
  localparam logic [31:0][127:0] DATA_ROWS = data_rows();
  localparam logic [15:0][31:0] END_RESIDUES = end_residues();

  // Zero bytes ahead of a frame add nothing to the data part, so the first
  // word of a frame starts from the initial value advanced over its own bytes.
  localparam logic [31:0] START_LOW = crc_bits(INITIAL, 128'd0, 128);
  localparam logic [31:0] START_HIGH = crc_bits(INITIAL, 128'd0, 64);

  // Fold the data a cycle ahead of the state loop
  logic [31:0] data_part;

  always_comb begin
    for (int i = 0; i < 32; i++) data_part[i] = ^(in_data & DATA_ROWS[i]);
  end

  logic        data_clk;
  logic [31:0] data_part_q;
  logic        valid_q;
  logic        first_low_q;
  logic        first_high_q;
  logic        last_q;
  logic [3:0]  end_q;

  pmon_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_part_q <= data_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_low_q <= 1'b0;
      first_high_q <= 1'b0;
      last_q <= 1'b0;
      end_q <= 4'd0;
    end else begin
      valid_q <= in_valid;
      first_low_q <= in_first_low;
      first_high_q <= in_first_high;
      last_q <= in_valid & in_last;
      end_q <= in_end;
    end
  end

  // Advance the state by 16 bytes
  logic        state_clk;
  logic [31:0] state_q;
  logic [31:0] state_part;
  logic [31:0] state_next;

  always_comb begin
    for (int i = 0; i < 32; i++) state_part[i] = ^(state_q & STATE_ROWS[i]);
  end

  always_comb begin
    if (first_low_q) state_next = START_LOW ^ data_part_q;
    else if (first_high_q) state_next = START_HIGH ^ data_part_q;
    else state_next = state_part ^ data_part_q;
  end

  pmon_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (valid_q),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_q <= state_next;
  end

  logic        check_q;
  logic [31:0] expected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expected_q <= '0;
    end else begin
      check_q <= last_q;
      expected_q <= END_RESIDUES[end_q];
    end
  end

  // Compare with the expected residue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_good <= 1'b0;
    end else begin
      out_valid <= check_q;
      if (check_q) out_good <= state_q == expected_q;
    end
  end

endmodule
