// Counter bank

module pmon_counter_bank
  import pmon_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // next issue, from the arbiter and the readout
  input  logic                      grant_valid,
  input  logic [BANK_ADDR_BITS-1:0] grant_word,
  input  logic                      claim,
  input  logic [BANK_ADDR_BITS-1:0] claim_word,

  // addend of the update in its issue cycle
  input  logic [31:0]               amount,

  // half swap
  input  logic                      swap,
  input  logic                      new_half,

  // readout result
  output logic                      read_valid,
  output logic [63:0]               read_value
);

  // issue stage
  logic                      issue_update;
  logic                      issue_read;
  logic [BANK_ADDR_BITS-1:0] issue_word;

  // data stage
  logic                      data_update;
  logic                      data_read;
  logic [BANK_ADDR_BITS-1:0] data_word;
  logic [31:0]               data_amount;
  logic                      use_memory;
  logic                      forward_last;
  logic                      forward_older;

  // write stage
  logic                      write_update;
  logic [BANK_ADDR_BITS-1:0] write_word;
  logic [63:0]               write_sum;
  logic [63:0]               older_sum;

  logic [63:0] memory_data;
  logic [63:0] base;
  logic [63:0] sum;

  // register the port owner, the readout first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_update <= 1'b0;
      issue_read <= 1'b0;
    end
    else begin
      issue_update <= grant_valid & ~claim;
      issue_read <= claim;
    end
  end

  always_ff @(posedge clk) begin
    issue_word <= claim ? claim_word : grant_word;
  end

  // memory
  if (BANK_WORDS == 64) begin : g_memory_64
    pmon_sram_64x64 u_memory (
      .clk         (clk),
      .write_enable(write_update),
      .write_addr  (write_word),
      .write_data  (write_sum),
      .read_enable (issue_update | issue_read),
      .read_addr   (issue_word),
      .read_data   (memory_data)
    );
  end
  else begin : g_memory_128
    pmon_sram_128x64 u_memory (
      .clk         (clk),
      .write_enable(write_update),
      .write_addr  (write_word),
      .write_data  (write_sum),
      .read_enable (issue_update | issue_read),
      .read_addr   (issue_word),
      .read_data   (memory_data)
    );
  end

  // valid flags, one a word
  logic [BANK_WORDS-1:0] flags;
  logic                  flags_clk;
  logic                  flags_active;

  assign flags_active = swap | issue_update | ~rst_n;

  pmon_clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (flags_active),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  // clear the newly active half on a swap, set on each update
  always_ff @(posedge flags_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end
    else begin
      for (int w = 0; w < BANK_WORDS; w++) begin
        if (swap && w / COUNTERS_PER_BANK == int'(new_half)) begin
          flags[w] <= 1'b0;
        end
        if (issue_update && issue_word == BANK_ADDR_BITS'(w)) begin
          flags[w] <= 1'b1;
        end
      end
    end
  end

  // Compare against the two older issues a cycle ahead and register one-hot
  // selects, so that the memory output passes a single AND-OR on its way to
  // the adder.
  logic hit_last;
  logic hit_older;

  assign hit_last = data_update & (data_word == issue_word);
  assign hit_older = write_update & (write_word == issue_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_update <= 1'b0;
      data_read <= 1'b0;
      forward_last <= 1'b0;
      forward_older <= 1'b0;
      use_memory <= 1'b0;
    end
    else begin
      data_update <= issue_update;
      data_read <= issue_read;
      forward_last <= hit_last;
      forward_older <= hit_older & ~hit_last;
      use_memory <= flags[issue_word] & ~hit_last & ~hit_older;
    end
  end

  always_ff @(posedge clk) begin
    data_word <= issue_word;
    data_amount <= amount;
  end

  // Take an update of the same word from the sum registers, never from the
  // memory, because the memory has not written it yet or reads X. A word
  // whose valid flag is clear reads as zero.
  assign base = ({64{forward_last}} & write_sum) | ({64{forward_older}} & older_sum) | ({64{use_memory}} & memory_data);

  assign sum = base + {32'd0, data_amount};

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      write_update <= data_update;
      read_valid <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= data_word;
    older_sum <= write_sum;
    if (data_update) begin
      write_sum <= sum;
    end
    if (data_read) begin
      read_value <= base;
    end
  end

endmodule
