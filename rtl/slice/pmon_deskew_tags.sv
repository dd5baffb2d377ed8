// Deskew sync header and half tag flops

module pmon_deskew_tags #(
  parameter int ROWS = 20,
  parameter int COLUMNS = 16,
  localparam int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           write_valid,
  input  logic [1:0][4:0]      write_row,
  input  logic [1:0][COLUMN_BITS-1:0] write_column,
  input  logic [1:0][1:0]      write_header,
  input  logic                 write_half,
  input  logic [ROWS-1:0][COLUMN_BITS-1:0] read_column,
  output logic [ROWS-1:0][1:0] column_header,
  output logic [ROWS-1:0]      column_half
);

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic hit0;
    logic hit1;
    logic row_clk;
    logic [COLUMN_BITS-1:0] row_column;
    logic [COLUMNS-1:0][1:0] header;
    logic [COLUMNS-1:0] half;
    logic [1:0] row_header;

    // The two slots never carry one lane, and a lane owns whole rows, so a row takes at most one write.
    assign hit0 = write_valid[0] && (write_row[0] == 5'(r));
    assign hit1 = write_valid[1] && (write_row[1] == 5'(r));
    assign row_column = hit0 ? write_column[0] : write_column[1];
    assign row_header = hit0 ? write_header[0] : write_header[1];

    pmon_clock_gate u_gate (
      .clk        (clk),
      .enable     (hit0 || hit1),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if ((hit0 || hit1) && (row_column == COLUMN_BITS'(c))) begin
          header[c] <= row_header;
          half[c] <= write_half;
        end
      end
    end

    // read one column of every row
    assign column_header[r] = header[read_column[r]];
    assign column_half[r] = half[read_column[r]];
  end

endmodule
