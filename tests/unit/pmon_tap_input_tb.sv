// Tap input smoke test

module pmon_tap_input_tb;

  logic clk = 1'b0;
  logic [166:0] tap_in = '0;
  logic [1:0] chunk_valid;
  logic [1:0][4:0] chunk_lane;
  logic [1:0][65:0] chunk_data;
  logic fec_valid;
  logic [3:0] fec_corrected;
  logic fec_uncorrectable;
  logic [3:0][3:0] fec_lane_symbols;
  logic tick;
  int errors = 0;

  pmon_tap_input dut (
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

  always #5 clk = ~clk;

  initial begin
    $display("tap input: 200 random words");
    for (int i = 0; i < 200; i++) begin
      logic [166:0] word;
      for (int k = 0; k < 6; k++) word[32*k +: 32] = $urandom;
      word[166:160] = 7'($urandom);
      tap_in = word;
      @(posedge clk);
      #1;
      if (chunk_data[0] !== word[65:0] || chunk_lane[0] !== word[70:66] || chunk_valid[0] !== word[71] ||
          chunk_data[1] !== word[137:72] || chunk_lane[1] !== word[142:138] || chunk_valid[1] !== word[143] ||
          fec_valid !== word[144] || fec_corrected !== word[148:145] || fec_uncorrectable !== word[149] ||
          fec_lane_symbols[2] !== word[161:158] || fec_lane_symbols[0] !== word[153:150] ||
          fec_lane_symbols[3] !== word[165:162] || tick !== word[166]) begin
        $error("word %0d: fields differ from %h", i, word);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "tap input: FAILED with %0d errors", errors);
    end
    $display("tap input: PASSED");
    $finish;
  end

endmodule
