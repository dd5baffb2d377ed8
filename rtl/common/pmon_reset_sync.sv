// Reset synchronizer

module pmon_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  pmon_sync #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .async_in(rst_pin_n),
    .sync_out(synced_n)
  );

  // scan shift must never see a reset from the chain contents
  assign rst_n = synced_n | scan_mode;

endmodule
