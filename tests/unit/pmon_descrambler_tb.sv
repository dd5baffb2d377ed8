// Descrambler smoke testbench

module pmon_descrambler_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stream_restart = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0][1:0] in_header = '0;
  logic [1:0][63:0] in_payload = '0;
  logic in_half = 1'b0;
  logic [1:0] out_valid;
  logic [1:0][1:0] out_header;
  logic [1:0][63:0] out_payload;
  logic out_half;

  always #1 clk = !clk;

  pmon_descrambler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_restart(stream_restart),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .in_payload    (in_payload),
    .in_half       (in_half),
    .out_valid     (out_valid),
    .out_header    (out_header),
    .out_payload   (out_payload),
    .out_half      (out_half)
  );

  // Scrambler of x^58 + x^39 + 1. Bit 0 of the state is the last scrambled bit sent.
  logic [57:0] scrambler = 58'h2A5_5A5A_F0F0_1234;

  function automatic logic [63:0] scramble(input logic [63:0] data);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], result[i]};
    end
    return result;
  endfunction

  // expected output, one entry a sent pair
  logic [1:0][63:0] sent_data [$];
  logic [1:0][1:0] sent_header [$];
  logic sent_half [$];
  logic [1:0] sent_valid [$];
  bit seeded = 1'b0;
  int errors = 0;
  int blocks_checked = 0;
  int pairs_sent = 0;

  task automatic send_pair(input bit restart_with_pair);
    logic [1:0][63:0] data;
    logic [1:0][1:0] header;
    logic half;
    data[0] = {$urandom(), $urandom()};
    data[1] = {$urandom(), $urandom()};
    header = 4'($urandom());
    half = 1'($urandom());
    @(posedge clk);
    stream_restart <= restart_with_pair;
    in_valid <= 1'b1;
    in_payload[0] <= scramble(data[0]);
    in_payload[1] <= scramble(data[1]);
    in_header <= header;
    in_half <= half;
    if (restart_with_pair) begin
      seeded = 1'b0;
    end
    sent_data.push_back(data);
    sent_header.push_back(header);
    sent_half.push_back(half);
    sent_valid.push_back({1'b1, seeded});
    seeded = 1'b1;
    pairs_sent++;
  endtask

  task automatic send_gap(input bit restart_in_gap);
    @(posedge clk);
    in_valid <= 1'b0;
    stream_restart <= restart_in_gap;
    in_payload <= {$urandom(), $urandom(), $urandom(), $urandom()};
    if (restart_in_gap) begin
      seeded = 1'b0;
    end
  endtask

  // compare every output pair with what was sent
  always @(negedge clk) begin
    logic [1:0][63:0] data;
    logic [1:0] valid;
    logic [1:0][1:0] header;
    logic half;
    if (rst_n && out_valid != 2'b00) begin
      if (sent_data.size() == 0) begin
        errors++;
        $display("ERROR: output pair with nothing sent");
      end
      else begin
        data = sent_data.pop_front();
        valid = sent_valid.pop_front();
        header = sent_header.pop_front();
        half = sent_half.pop_front();
        if (out_valid != valid || out_header != header || out_half != half) begin
          errors++;
          $display("ERROR: pair %0d valid %b header or half differ, expected valid %b", blocks_checked, out_valid, valid);
        end
        for (int s = 0; s < 2; s++) begin
          if (valid[s]) begin
            blocks_checked++;
            if (out_payload[s] != data[s]) begin
              errors++;
              if (errors <= 10) begin
                $display("ERROR: slot %0d payload %h, expected %h", s, out_payload[s], data[s]);
              end
            end
          end
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // run a stream with gaps
    $display("descrambler: stream with gaps");
    for (int i = 0; i < 2000; i++) begin
      send_pair(1'b0);
      if ($urandom_range(3) == 0) begin
        send_gap(1'b0);
      end
    end

    // restart in a gap, then with a pair
    $display("descrambler: restarts");
    for (int i = 0; i < 50; i++) begin
      send_gap(1'b1);
      send_gap(1'b0);
      for (int j = 0; j < 20; j++) begin
        send_pair(1'b0);
      end
      send_pair(1'b1);
      for (int j = 0; j < 20; j++) begin
        send_pair(1'b0);
      end
    end
    send_gap(1'b0);
    repeat (3) @(posedge clk);

    if (sent_data.size() != 0) begin
      errors++;
      $display("ERROR: %0d pairs never came out", sent_data.size());
    end
    if (errors == 0) begin
      $display("PASS pmon_descrambler_tb: %0d pairs sent, %0d blocks checked", pairs_sent, blocks_checked);
    end
    else begin
      $display("FAIL pmon_descrambler_tb: %0d errors", errors);
      $fatal(1, "descrambler smoke test failed");
    end
    $finish;
  end

endmodule
