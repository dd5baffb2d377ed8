// BER monitor

module pmon_ber_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [1:0]  block_valid,
  input  logic [1:0]  sh_error,
  input  logic [19:0] ber_window,
  input  logic [9:0]  ber_thresh,
  output logic        hi_ber,
  output logic        hi_ber_event
);

  logic [19:0] remaining_q;
  logic [9:0]  errors_q;

  // Treat an empty window as one block so that the down counter always ends
  logic [19:0] window;
  logic [19:0] window_less_one;

  assign window = (ber_window == 20'd0) ? 20'd1 : ber_window;
  assign window_less_one = window - 20'd1;

  // Order the valid blocks of the cycle
  logic       two_blocks;
  logic       any_block;
  logic       first_error;
  logic       second_error;

  assign two_blocks = block_valid[0] & block_valid[1];
  assign any_block = block_valid[0] | block_valid[1];
  assign first_error = block_valid[0] ? sh_error[0] : sh_error[1];
  assign second_error = sh_error[1];

  // A new window length starts a new window a cycle after the write, so a
  // shorter window never waits for the end of the reset one.
  logic [19:0] window_seen_q;
  logic        window_changed_q;

  always_ff @(posedge clk) begin
    window_seen_q <= ber_window;
    window_changed_q <= rst_n && (ber_window != window_seen_q);
  end

  // Start from a cleared state on restart
  logic [19:0] remaining;
  logic [9:0]  errors;
  logic        high;
  logic        new_window;

  assign new_window = restart | window_changed_q;
  assign remaining = new_window ? window : remaining_q;
  assign errors = new_window ? 10'd0 : errors_q;
  assign high = restart ? 1'b0 : hi_ber;

  // Find window ends
  logic first_end;
  logic second_end;

  assign first_end = remaining == 20'd1;
  assign second_end = first_end ? (window == 20'd1) : (remaining == 20'd2);

  // Count errors with saturation
  logic [10:0] first_sum;
  logic [9:0]  first_errors;
  logic        first_reached;
  logic [9:0]  second_base;
  logic [10:0] second_sum;
  logic [9:0]  second_errors;
  logic        second_reached;

  assign first_sum = {1'b0, errors} + {10'd0, first_error};
  assign first_errors = first_sum[10] ? 10'h3FF : first_sum[9:0];
  assign first_reached = first_errors >= ber_thresh;
  assign second_base = first_end ? 10'd0 : first_errors;
  assign second_sum = {1'b0, second_base} + {10'd0, second_error};
  assign second_errors = second_sum[10] ? 10'h3FF : second_sum[9:0];
  assign second_reached = second_errors >= ber_thresh;

  // Step through the blocks in stream order
  logic [19:0] remaining_next;
  logic [9:0]  errors_next;
  logic        high_next;
  logic        rise;

  always_comb begin
    remaining_next = remaining;
    errors_next = errors;
    high_next = high;
    rise = 1'b0;

    if (any_block) begin
      if (first_reached && !high_next) rise = 1'b1;
      if (first_reached) high_next = 1'b1;
      if (first_end && !first_reached) high_next = 1'b0;

      if (two_blocks) begin
        if (second_reached && !high_next) rise = 1'b1;
        if (second_reached) high_next = 1'b1;
        if (second_end && !second_reached) high_next = 1'b0;

        if (second_end) begin
          remaining_next = window;
          errors_next = 10'd0;
        end else begin
          remaining_next = first_end ? window_less_one : remaining - 20'd2;
          errors_next = second_errors;
        end
      end else begin
        if (first_end) begin
          remaining_next = window;
          errors_next = 10'd0;
        end else begin
          remaining_next = remaining - 20'd1;
          errors_next = first_errors;
        end
      end
    end
  end

  // Update the window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= window;
      errors_q <= 10'd0;
      hi_ber <= 1'b0;
      hi_ber_event <= 1'b0;
    end else begin
      remaining_q <= remaining_next;
      errors_q <= errors_next;
      hi_ber <= high_next;
      hi_ber_event <= rise;
    end
  end

endmodule
