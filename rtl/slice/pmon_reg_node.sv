// Register chain node

module pmon_reg_node
  import pmon_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slice_id,

  // chain
  input  logic [REQ_BITS-1:0] reg_req_in,
  output logic [REQ_BITS-1:0] reg_req_out,
  input  logic [RSP_BITS-1:0] reg_rsp_in,
  output logic [RSP_BITS-1:0] reg_rsp_out,

  // configuration
  output logic                mode_40g,
  output logic                enable,
  output logic                restart,
  output logic [15:0]         am_spacing,
  output logic [19:0]         ber_window,
  output logic [9:0]          ber_thresh,
  output logic [15:0]         max_len,

  // status
  input  logic                aligned,
  input  logic                hi_ber,
  input  logic                all_locked,
  input  logic                active_half,
  input  logic                guard_active,
  input  logic [19:0]         lane_locked,
  input  logic [19:0]         am_locked,
  input  logic [19:0][4:0]    lane_map,
  input  logic [15:0]         interval,

  // sticky events
  input  logic                tap_spacing_error,
  input  logic                tap_lane_error,
  input  logic                deskew_overflow,
  input  logic                tick_ignored,
  input  logic                queue_overflow,

  // counter readout
  output logic                read_request,
  output logic [6:0]          read_counter,
  output logic                read_live,
  input  logic                read_done,
  input  logic [63:0]         read_value,
  input  logic [15:0]         read_interval
);

  // pass the request south
  logic [REQ_BITS-1:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end
    else begin
      request <= reg_req_in;
    end
  end

  assign reg_req_out = request;

  // take requests for this slice
  logic        command_valid;
  logic        command_seq;
  logic [1:0]  command_op;
  logic [7:0]  command_addr;
  logic [19:0] command_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= request[0] & (request[4:2] == slice_id);
    end
  end

  always_ff @(posedge clk) begin
    command_seq <= request[1];
    command_op <= request[6:5];
    command_addr <= request[14:7];
    command_wdata <= request[34:15];
  end

  logic register_read;
  logic register_write;
  logic reserved_op;

  assign register_read = command_valid & (command_op == OP_REG_READ);
  assign register_write = command_valid & (command_op == OP_REG_WRITE);
  assign read_request = command_valid & (command_op == OP_COUNTER_READ);
  assign reserved_op = command_valid & (command_op == 2'd3);
  assign read_counter = command_addr[6:0];
  assign read_live = command_addr[7];

  // configuration registers
  logic config_write;
  logic config_clk;

  assign config_write = register_write & (command_addr == R_CTRL || command_addr == R_AM_SPACING
                                          || command_addr == R_BER_WINDOW || command_addr == R_BER_THRESH
                                          || command_addr == R_MAX_LEN);

  pmon_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      mode_40g <= 1'b0;
      enable <= 1'b1;
      am_spacing <= 16'd16384;
      ber_window <= 20'd781250;
      ber_thresh <= 10'd97;
      max_len <= 16'd1518;
    end
    else if (config_write) begin
      case (command_addr)
        R_CTRL: begin
          mode_40g <= command_wdata[0];
          enable <= command_wdata[1];
        end
        R_AM_SPACING: am_spacing <= command_wdata[15:0];
        R_BER_WINDOW: ber_window <= command_wdata[19:0];
        R_BER_THRESH: ber_thresh <= command_wdata[9:0];
        R_MAX_LEN: max_len <= command_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Register restart itself rather than the OR of its causes, because it
  // fans out to the lane state of every front-end unit.
  logic ctrl_write;

  assign ctrl_write = register_write & (command_addr == R_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end
    else if (ctrl_write) begin
      restart <= ~command_wdata[1] | (command_wdata[0] != mode_40g);
    end
    else begin
      restart <= ~enable;
    end
  end

  // sticky bits, where a new event wins over a clear
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set = {queue_overflow, tick_ignored, deskew_overflow, tap_lane_error, tap_spacing_error};
  assign sticky_clear = (register_write && command_addr == R_STICKY) ? command_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end
    else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // read mux
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (command_addr)
      R_ID: read_data = {16'h534C, 13'd0, slice_id};
      R_CTRL: read_data = {30'd0, enable, mode_40g};
      R_AM_SPACING: read_data = {16'd0, am_spacing};
      R_BER_WINDOW: read_data = {12'd0, ber_window};
      R_BER_THRESH: read_data = {22'd0, ber_thresh};
      R_MAX_LEN: read_data = {16'd0, max_len};
      R_STATUS: read_data = {27'd0, guard_active, active_half, all_locked, hi_ber, aligned};
      R_BLOCK_LOCK: read_data = {12'd0, lane_locked};
      R_AM_LOCK: read_data = {12'd0, am_locked};
      R_STICKY: read_data = {27'd0, sticky};
      R_INTERVAL: read_data = {16'd0, interval};
      R_LANE_MAP0: read_data = {7'd0, lane_map[4], lane_map[3], lane_map[2], lane_map[1], lane_map[0]};
      R_LANE_MAP0 + 8'd1: read_data = {7'd0, lane_map[9], lane_map[8], lane_map[7], lane_map[6], lane_map[5]};
      R_LANE_MAP0 + 8'd2: read_data = {7'd0, lane_map[14], lane_map[13], lane_map[12], lane_map[11], lane_map[10]};
      R_LANE_MAP0 + 8'd3: read_data = {7'd0, lane_map[19], lane_map[18], lane_map[17], lane_map[16], lane_map[15]};
      default: read_data = '0;
    endcase
  end

  // register answers, one stage before the response
  logic        answer_valid;
  logic        answer_error;
  logic        answer_seq;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= register_read | register_write | reserved_op;
    end
  end

  always_ff @(posedge clk) begin
    answer_error <= reserved_op;
    answer_seq <= command_seq;
    answer_data <= register_read ? read_data : 32'd0;
  end

  // hold the sequence bit of a counter read until it answers
  logic counter_seq;

  always_ff @(posedge clk) begin
    if (read_request) begin
      counter_seq <= command_seq;
    end
  end

  // own response
  logic [RSP_BITS-1:0] response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
    end
    else if (read_done) begin
      response <= {read_interval, read_value, 1'b0, counter_seq, 1'b1};
    end
    else if (answer_valid) begin
      response <= {16'd0, 32'd0, answer_data, answer_error, answer_seq, 1'b1};
    end
    else begin
      response <= '0;
    end
  end

  // merge with the slices below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_out <= '0;
    end
    else begin
      reg_rsp_out <= response | reg_rsp_in;
    end
  end

endmodule
