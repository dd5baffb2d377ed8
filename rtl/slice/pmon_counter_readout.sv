// Counter readout sequencer

module pmon_counter_readout
  import pmon_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // request from the register node
  input  logic                      request,
  input  logic [6:0]                request_counter,
  input  logic                      request_live,

  // interval state
  input  logic                      swap,
  input  logic                      arrival_half,
  input  logic                      guard_active,
  input  logic [15:0]               interval,

  // bank ports
  output logic [COUNTER_BANKS-1:0]  claim,
  output logic [BANK_ADDR_BITS-1:0] claim_word,
  input  logic [COUNTER_BANKS-1:0]  read_valid,
  input  logic [COUNTER_BANKS-1:0][63:0] read_value,

  // answer
  output logic                      done,
  output logic [63:0]               value,
  output logic [15:0]               value_interval
);

  localparam int BANK_BITS = $clog2(COUNTER_BANKS);
  localparam int LOCAL_BITS = BANK_ADDR_BITS - 1;

  logic                 waiting;
  logic [6:0]           counter;
  logic                 live;
  logic                 start;
  logic                 read_half;
  logic [BANK_BITS-1:0] bank;
  logic [BANK_BITS-1:0] busy_bank;

  // hold a frozen read through the guard and the swap cycle
  assign start = waiting & (live | (~guard_active & ~swap));

  // arrival_half is the active half from the next cycle, when the read issues
  assign read_half = live ? arrival_half : ~arrival_half;
  assign bank = counter[BANK_BITS-1:0];
  assign claim_word = {read_half, counter[BANK_BITS +: LOCAL_BITS]};

  always_comb begin
    claim = '0;
    claim[bank] = start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end
    else if (request) begin
      waiting <= 1'b1;
    end
    else if (start) begin
      waiting <= 1'b0;
    end
  end

  // the interval follows the same rule as the half
  always_ff @(posedge clk) begin
    if (request) begin
      counter <= request_counter;
      live <= request_live;
    end
    if (start) begin
      busy_bank <= bank;
      value_interval <= live ? (interval + 16'(swap)) : (interval - 16'd1);
    end
  end

  assign done = read_valid[busy_bank];
  assign value = read_value[busy_bank];

endmodule
