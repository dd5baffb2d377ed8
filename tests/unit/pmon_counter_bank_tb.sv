// Counter bank smoke test

module pmon_counter_bank_tb;
  import pmon_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                      grant_valid = 1'b0;
  logic [BANK_ADDR_BITS-1:0] grant_word = '0;
  logic                      claim = 1'b0;
  logic [BANK_ADDR_BITS-1:0] claim_word = '0;
  logic [31:0]               amount;
  logic                      swap = 1'b0;
  logic                      new_half = 1'b0;
  logic                      read_valid;
  logic [63:0]               read_value;

  pmon_counter_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .grant_valid(grant_valid),
    .grant_word (grant_word),
    .claim      (claim),
    .claim_word (claim_word),
    .amount     (amount),
    .swap       (swap),
    .new_half   (new_half),
    .read_valid (read_valid),
    .read_value (read_value)
  );

  // reference counters, updated in the issue cycle
  logic [63:0] model [BANK_WORDS];
  logic [63:0] expected [$];
  int errors = 0;
  int reads = 0;
  int updates = 0;

  // issue-cycle view of the request made a cycle earlier
  logic                      issue_update = 1'b0;
  logic                      issue_read = 1'b0;
  logic [BANK_ADDR_BITS-1:0] issue_word = '0;
  logic [31:0]               issue_amount = '0;
  logic [31:0]               next_amount = '0;
  logic [31:0]               noise = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (issue_update) begin
        model[issue_word] <= model[issue_word] + 64'(issue_amount);
        updates <= updates + 1;
      end
      if (issue_read) begin
        expected.push_back(model[issue_word]);
      end
      if (swap) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          if (w / COUNTERS_PER_BANK == int'(new_half)) begin
            model[w] <= 64'd0;
          end
        end
      end
      if (read_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR: read result without a read");
          errors <= errors + 1;
        end
        else begin
          if (read_value !== expected[0]) begin
            $display("ERROR: read %h expected %h at %0t", read_value, expected[0], $time);
            errors <= errors + 1;
          end
          void'(expected.pop_front());
          reads <= reads + 1;
        end
      end
    end
  end

  // the amount belongs to the cycle after the grant
  always @(posedge clk) begin
    issue_update <= grant_valid & ~claim;
    issue_read <= claim;
    issue_word <= claim ? claim_word : grant_word;
    issue_amount <= next_amount;
    noise <= $urandom;
  end

  assign amount = issue_update ? issue_amount : noise;

  // one request a cycle, driven on the falling edge
  task automatic request(input logic is_read, input int word, input int value);
    @(negedge clk);
    grant_valid = ~is_read;
    claim = is_read;
    grant_word = BANK_ADDR_BITS'(word);
    claim_word = BANK_ADDR_BITS'(word);
    next_amount = 32'(value);
    @(posedge clk);
    #1;
    grant_valid = 1'b0;
    claim = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic read_word(input int word);
    request(1'b1, word, 0);
  endtask

  task automatic do_swap(input logic half);
    @(negedge clk);
    swap = 1'b1;
    new_half = half;
    @(posedge clk);
    #1;
    swap = 1'b0;
  endtask

  int word_a;
  int word_b;
  int word_c;

  initial begin
    for (int w = 0; w < BANK_WORDS; w++) begin
      model[w] = 64'd0;
    end
    $display("bank test: %0d words, %0d banks", BANK_WORDS, COUNTER_BANKS);
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // check that every word reads zero after reset
    $display("step: reads after reset");
    for (int w = 0; w < BANK_WORDS; w++) begin
      read_word(w);
    end
    idle(4);

    // update one word every cycle
    $display("step: one word, back to back");
    word_a = 5;
    for (int i = 0; i < 12; i++) begin
      request(1'b0, word_a, i + 1);
    end
    idle(3);
    read_word(word_a);
    idle(4);

    // update one word every other cycle and every third cycle
    $display("step: one word, one and two cycles apart");
    word_b = 6;
    word_c = 7;
    for (int i = 0; i < 8; i++) begin
      request(1'b0, word_a, 100);
      request(1'b0, word_b, 3);
    end
    for (int i = 0; i < 8; i++) begin
      request(1'b0, word_a, 1000);
      request(1'b0, word_b, 5);
      request(1'b0, word_c, 7);
    end
    read_word(word_a);
    read_word(word_b);
    read_word(word_c);
    idle(4);

    // read during updates, at distances 0 to 3
    $display("step: readout during updates");
    for (int gap = 0; gap < 4; gap++) begin
      request(1'b0, word_a, 11);
      for (int i = 0; i < gap; i++) begin
        request(1'b0, word_b, 1);
      end
      read_word(word_a);
      request(1'b0, word_a, 13);
      read_word(word_a);
    end
    idle(4);

    // lazy clear across swaps
    $display("step: lazy clear across a swap");
    request(1'b0, COUNTERS_PER_BANK + 2, 77);
    idle(3);
    do_swap(1'b1);
    read_word(COUNTERS_PER_BANK + 2);
    request(1'b0, COUNTERS_PER_BANK + 2, 5);
    request(1'b0, COUNTERS_PER_BANK + 2, 6);
    read_word(COUNTERS_PER_BANK + 2);
    request(1'b0, 2, 9);
    read_word(2);
    idle(3);
    do_swap(1'b0);
    read_word(word_a);
    read_word(COUNTERS_PER_BANK + 2);
    request(1'b0, word_a, 1);
    read_word(word_a);
    idle(4);

    // random traffic, swaps only clear a half that is idle
    $display("step: random traffic");
    begin
      logic half;
      int since_swap;
      half = 1'b0;
      since_swap = 0;
      for (int i = 0; i < 20000; i++) begin
        int word;
        int pick;
        pick = $urandom_range(0, 99);
        word = $urandom_range(0, COUNTERS_PER_BANK - 1);
        if (pick < 4) begin
          word = word % 3;
        end
        if (since_swap < 40 && $urandom_range(0, 3) == 0) begin
          word = word + int'(!half) * COUNTERS_PER_BANK;
        end
        else begin
          word = word + int'(half) * COUNTERS_PER_BANK;
        end
        if (pick < 70) begin
          request(1'b0, word, $urandom_range(0, 65535) * ((pick % 7) == 0 ? 256 : 1));
        end
        else if (pick < 85) begin
          read_word(word);
        end
        else if (pick < 86 && since_swap > 60) begin
          half = !half;
          do_swap(half);
          since_swap = 0;
        end
        else begin
          idle(1);
        end
        since_swap++;
      end
    end
    idle(6);

    if (expected.size() != 0) begin
      $display("ERROR: %0d reads never answered", expected.size());
      errors++;
    end
    $display("bank test: %0d updates, %0d reads, %0d errors", updates, reads, errors);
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
