// Alarm return

module pmon_alarm_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] alarm_in,
  output logic [2:0] alarm_pin
);

  logic [2:0] station;
  logic [2:0] edge_alarm;

  // hold every alarm set in reset, as the slice does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station <= '1;
      edge_alarm <= '1;
    end else begin
      station <= alarm_in;
      edge_alarm <= station;
    end
  end

  assign alarm_pin = edge_alarm;

endmodule
