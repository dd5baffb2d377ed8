// Deskew memory bank with its write queue

module pmon_deskew_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,
  input  logic [1:0]       push,
  input  logic [1:0][6:0]  push_addr,
  input  logic [1:0][63:0] push_data,
  output logic             overflow,
  output logic             commit,
  output logic [6:0]       commit_addr,
  input  logic             read_enable,
  input  logic [6:0]       read_addr,
  output logic [63:0]      read_data
);

  localparam int ENTRIES = 4;

  logic [2:0] count;
  logic [1:0] head;
  logic [ENTRIES-1:0][6:0] entry_addr;
  logic [ENTRIES-1:0][63:0] entry_data;

  // count this cycle's pushes and the pop
  logic pop;
  logic [1:0] push_count;
  logic [2:0] space;
  logic [1:0] tail;
  logic [1:0] second_position;
  logic push0_taken;
  logic push1_taken;

  assign pop = (count != 3'd0) && !flush;
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign space = 3'(ENTRIES) - count + {2'b00, pop};
  assign overflow = !flush && ({1'b0, push_count} > space);
  assign tail = head + count[1:0];
  assign second_position = push[0] ? tail + 2'd1 : tail;

  // A queue that overflows takes neither block, because the deskew leaves alignment anyway.
  assign push0_taken = push[0] && !overflow && !flush;
  assign push1_taken = push[1] && !overflow && !flush;

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 3'd0;
      head <= 2'd0;
    end
    else begin
      count <= count + {2'b00, push0_taken} + {2'b00, push1_taken} - {2'b00, pop};
      head <= head + {1'b0, pop};
    end
  end

  // store pushed entries behind their own clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic take0;
    logic take1;
    logic entry_clk;
    logic [6:0] stored_addr;
    logic [63:0] stored_data;

    assign take0 = push0_taken && (tail == 2'(i));
    assign take1 = push1_taken && (second_position == 2'(i));

    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (take0 || take1),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take0) begin
        stored_addr <= push_addr[0];
        stored_data <= push_data[0];
      end
      else begin
        stored_addr <= push_addr[1];
        stored_data <= push_data[1];
      end
    end

    assign entry_addr[i] = stored_addr;
    assign entry_data[i] = stored_data;
  end

  // write the head entry
  assign commit = pop;
  assign commit_addr = entry_addr[head];

  pmon_sram_128x64 u_memory (
    .clk         (clk),
    .write_enable(pop),
    .write_addr  (entry_addr[head]),
    .write_data  (entry_data[head]),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

endmodule
