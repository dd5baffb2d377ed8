// Monitor top

module pmon_top
  import pmon_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_fab,
  input  logic                rst_fab_n,
  input  logic [TAP_BITS-1:0] tap_rx0,
  input  logic [TAP_BITS-1:0] tap_rx1,
  input  logic [TAP_BITS-1:0] tap_rx2,
  input  logic [TAP_BITS-1:0] tap_rx3,
  input  logic [TAP_BITS-1:0] tap_tx0,
  input  logic [TAP_BITS-1:0] tap_tx1,
  input  logic [TAP_BITS-1:0] tap_tx2,
  input  logic [TAP_BITS-1:0] tap_tx3,
  output logic [2:0]          alarm_rx0,
  output logic [2:0]          alarm_rx1,
  output logic [2:0]          alarm_rx2,
  output logic [2:0]          alarm_rx3,
  output logic [2:0]          alarm_tx0,
  output logic [2:0]          alarm_tx1,
  output logic [2:0]          alarm_tx2,
  output logic [2:0]          alarm_tx3,
  input  logic                pm_tick,
  input  logic                ahb_hsel,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]         ahb_haddr,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  input  logic                scan_en,
  input  logic                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]         scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic fab_rst_n;

  pmon_reset_sync u_reset_sync_core (
    .clk      (clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n)
  );

  pmon_reset_sync u_reset_sync_fab (
    .clk      (clk_fab),
    .rst_pin_n(rst_fab_n),
    .scan_mode(scan_mode),
    .rst_n    (fab_rst_n)
  );

  // tick distribution
  logic tick;

  pmon_tick_path u_tick_path (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .pm_tick(pm_tick),
    .tick   (tick)
  );

  // tap stations, one lane a slice
  logic [7:0][LANE_BITS-1:0] launch;

  pmon_tap_station u_tap_station_rx0 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_rx0),
    .tick   (tick),
    .lane   (launch[0])
  );

  pmon_tap_station u_tap_station_rx1 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_rx1),
    .tick   (tick),
    .lane   (launch[1])
  );

  pmon_tap_station u_tap_station_rx2 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_rx2),
    .tick   (tick),
    .lane   (launch[2])
  );

  pmon_tap_station u_tap_station_rx3 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_rx3),
    .tick   (tick),
    .lane   (launch[3])
  );

  pmon_tap_station u_tap_station_tx0 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_tx0),
    .tick   (tick),
    .lane   (launch[4])
  );

  pmon_tap_station u_tap_station_tx1 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_tx1),
    .tick   (tick),
    .lane   (launch[5])
  );

  pmon_tap_station u_tap_station_tx2 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_tx2),
    .tick   (tick),
    .lane   (launch[6])
  );

  pmon_tap_station u_tap_station_tx3 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .tap_pin(tap_tx3),
    .tick   (tick),
    .lane   (launch[7])
  );

  // alarm return
  logic [7:0][2:0] slice_alarm;
  logic [23:0]     alarm_pins;

  pmon_alarm_return u_alarm_return_rx0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[0]),
    .alarm_pin(alarm_rx0)
  );

  pmon_alarm_return u_alarm_return_rx1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[1]),
    .alarm_pin(alarm_rx1)
  );

  pmon_alarm_return u_alarm_return_rx2 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[2]),
    .alarm_pin(alarm_rx2)
  );

  pmon_alarm_return u_alarm_return_rx3 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[3]),
    .alarm_pin(alarm_rx3)
  );

  pmon_alarm_return u_alarm_return_tx0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[4]),
    .alarm_pin(alarm_tx0)
  );

  pmon_alarm_return u_alarm_return_tx1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[5]),
    .alarm_pin(alarm_tx1)
  );

  pmon_alarm_return u_alarm_return_tx2 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[6]),
    .alarm_pin(alarm_tx2)
  );

  pmon_alarm_return u_alarm_return_tx3 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .alarm_in (slice_alarm[7]),
    .alarm_pin(alarm_tx3)
  );

  assign alarm_pins = {alarm_tx3, alarm_tx2, alarm_tx1, alarm_tx0, alarm_rx3, alarm_rx2, alarm_rx1, alarm_rx0};

  // AHB slave and readout handshake
  logic        readout_start;
  logic [1:0]  readout_op;
  logic [2:0]  readout_slice;
  logic [7:0]  readout_addr;
  logic [31:0] readout_wdata;
  logic        readout_idle;
  logic        readout_in_flight;
  logic        core_in_reset;
  logic        core_down;
  logic        answer_valid;
  logic        answer_abort;
  logic        answer_error;
  logic [63:0] answer_data;
  logic [15:0] answer_interval;

  logic        req_level;
  logic        req_seq;
  logic [1:0]  req_op;
  logic [2:0]  req_slice;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        ack_seq;
  logic        ack_error;
  logic [63:0] ack_data;
  logic [15:0] ack_interval;

  pmon_ahb_slave u_ahb_slave (
    .clk              (clk_fab),
    .rst_n            (fab_rst_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .alarms           (alarm_pins),
    .readout_start    (readout_start),
    .readout_op       (readout_op),
    .readout_slice    (readout_slice),
    .readout_addr     (readout_addr),
    .readout_wdata    (readout_wdata),
    .readout_idle     (readout_idle),
    .readout_in_flight(readout_in_flight),
    .core_in_reset    (core_in_reset),
    .core_down        (core_down),
    .answer_valid     (answer_valid),
    .answer_abort     (answer_abort),
    .answer_error     (answer_error),
    .answer_data      (answer_data),
    .answer_interval  (answer_interval)
  );

  pmon_readout_handshake u_readout_handshake (
    .clk            (clk_fab),
    .rst_n          (fab_rst_n),
    .scan_en        (scan_en),
    .rst_core_pin_n (rst_core_n),
    .start          (readout_start),
    .op             (readout_op),
    .slice          (readout_slice),
    .addr           (readout_addr),
    .wdata          (readout_wdata),
    .idle           (readout_idle),
    .core_down      (core_down),
    .core_in_reset  (core_in_reset),
    .in_flight      (readout_in_flight),
    .answer_valid   (answer_valid),
    .answer_abort   (answer_abort),
    .answer_error   (answer_error),
    .answer_data    (answer_data),
    .answer_interval(answer_interval),
    .req_level      (req_level),
    .req_seq        (req_seq),
    .req_op         (req_op),
    .req_slice      (req_slice),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_level      (ack_level),
    .ack_seq        (ack_seq),
    .ack_error      (ack_error),
    .ack_data       (ack_data),
    .ack_interval   (ack_interval)
  );

  // readout master and chain masters, rx column 0 and tx column 1
  logic [1:0]               chain_start;
  logic [1:0]               chain_answer_valid;
  logic [1:0]               chain_answer_error;
  logic [1:0][63:0]         chain_answer_data;
  logic [1:0][15:0]         chain_answer_interval;
  logic [1:0][REQ_BITS-1:0] chain_req;
  logic [1:0][RSP_BITS-1:0] chain_rsp;

  pmon_readout_master u_readout_master (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .rst_fab_pin_n        (rst_fab_n),
    .req_level            (req_level),
    .req_seq              (req_seq),
    .req_column           (req_slice[2]),
    .ack_level            (ack_level),
    .ack_seq              (ack_seq),
    .ack_error            (ack_error),
    .ack_data             (ack_data),
    .ack_interval         (ack_interval),
    .chain_start          (chain_start),
    .chain_answer_valid   (chain_answer_valid),
    .chain_answer_error   (chain_answer_error),
    .chain_answer_data    (chain_answer_data),
    .chain_answer_interval(chain_answer_interval)
  );

  pmon_chain_master u_chain_master_rx (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (chain_start[0]),
    .seq            (req_seq),
    .slice          (req_slice),
    .op             (req_op),
    .addr           (req_addr),
    .wdata          (req_wdata),
    .reg_req        (chain_req[0]),
    .reg_rsp        (chain_rsp[0]),
    .answer_valid   (chain_answer_valid[0]),
    .answer_error   (chain_answer_error[0]),
    .answer_data    (chain_answer_data[0]),
    .answer_interval(chain_answer_interval[0])
  );

  pmon_chain_master u_chain_master_tx (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (chain_start[1]),
    .seq            (req_seq),
    .slice          (req_slice),
    .op             (req_op),
    .addr           (req_addr),
    .wdata          (req_wdata),
    .reg_req        (chain_req[1]),
    .reg_rsp        (chain_rsp[1]),
    .answer_valid   (chain_answer_valid[1]),
    .answer_error   (chain_answer_error[1]),
    .answer_data    (chain_answer_data[1]),
    .answer_interval(chain_answer_interval[1])
  );

  // slices, rows 1 to 4 from the south in each column
  logic [7:0][FT_BITS-1:0]   ft_in;
  logic [7:0][REQ_BITS-1:0]  req_in;

  // open feedthrough lanes of the upper rows and row 1 requests go nowhere
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][LANE_BITS-1:0] ft_lane0;
  logic [7:0][LANE_BITS-1:0] ft_lane1;
  logic [7:0][LANE_BITS-1:0] ft_lane2;
  logic [7:0][REQ_BITS-1:0]  req_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][RSP_BITS-1:0]  rsp_in;
  logic [7:0][RSP_BITS-1:0]  rsp_out;
  logic [7:0][LANE_BITS-1:0] tap_in;

  // Row 1 takes every lane of its column from the launch registers. Each
  // row above takes its own lane from lane 0 of the row below, and the
  // remaining lanes move down one place. Lanes that carry no client are tied low.
  assign tap_in[0] = launch[0];
  assign ft_in[0] = {launch[3], launch[2], launch[1]};
  assign tap_in[1] = ft_lane0[0];
  assign ft_in[1] = {{LANE_BITS{1'b0}}, ft_lane2[0], ft_lane1[0]};
  assign tap_in[2] = ft_lane0[1];
  assign ft_in[2] = {{(2 * LANE_BITS){1'b0}}, ft_lane1[1]};
  assign tap_in[3] = ft_lane0[2];
  assign ft_in[3] = '0;

  assign tap_in[4] = launch[4];
  assign ft_in[4] = {launch[7], launch[6], launch[5]};
  assign tap_in[5] = ft_lane0[4];
  assign ft_in[5] = {{LANE_BITS{1'b0}}, ft_lane2[4], ft_lane1[4]};
  assign tap_in[6] = ft_lane0[5];
  assign ft_in[6] = {{(2 * LANE_BITS){1'b0}}, ft_lane1[5]};
  assign tap_in[7] = ft_lane0[6];
  assign ft_in[7] = '0;

  // The chain master drives row 4. Requests step down and answers climb.
  assign req_in[3] = chain_req[0];
  assign req_in[2] = req_out[3];
  assign req_in[1] = req_out[2];
  assign req_in[0] = req_out[1];
  assign rsp_in[0] = '0;
  assign rsp_in[1] = rsp_out[0];
  assign rsp_in[2] = rsp_out[1];
  assign rsp_in[3] = rsp_out[2];
  assign chain_rsp[0] = rsp_out[3];

  assign req_in[7] = chain_req[1];
  assign req_in[6] = req_out[7];
  assign req_in[5] = req_out[6];
  assign req_in[4] = req_out[5];
  assign rsp_in[4] = '0;
  assign rsp_in[5] = rsp_out[4];
  assign rsp_in[6] = rsp_out[5];
  assign rsp_in[7] = rsp_out[6];
  assign chain_rsp[1] = rsp_out[7];

  pmon_slice u_slice_rx0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[0]),
    .ft_in      (ft_in[0]),
    .ft_out     ({ft_lane2[0], ft_lane1[0], ft_lane0[0]}),
    .reg_req_in (req_in[0]),
    .reg_rsp_out(rsp_out[0]),
    .reg_req_out(req_out[0]),
    .reg_rsp_in (rsp_in[0]),
    .slice_id   (3'd0),
    .alarm_out  (slice_alarm[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  pmon_slice u_slice_rx1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[1]),
    .ft_in      (ft_in[1]),
    .ft_out     ({ft_lane2[1], ft_lane1[1], ft_lane0[1]}),
    .reg_req_in (req_in[1]),
    .reg_rsp_out(rsp_out[1]),
    .reg_req_out(req_out[1]),
    .reg_rsp_in (rsp_in[1]),
    .slice_id   (3'd1),
    .alarm_out  (slice_alarm[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  pmon_slice u_slice_rx2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[2]),
    .ft_in      (ft_in[2]),
    .ft_out     ({ft_lane2[2], ft_lane1[2], ft_lane0[2]}),
    .reg_req_in (req_in[2]),
    .reg_rsp_out(rsp_out[2]),
    .reg_req_out(req_out[2]),
    .reg_rsp_in (rsp_in[2]),
    .slice_id   (3'd2),
    .alarm_out  (slice_alarm[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  pmon_slice u_slice_rx3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[3]),
    .ft_in      (ft_in[3]),
    .ft_out     ({ft_lane2[3], ft_lane1[3], ft_lane0[3]}),
    .reg_req_in (req_in[3]),
    .reg_rsp_out(rsp_out[3]),
    .reg_req_out(req_out[3]),
    .reg_rsp_in (rsp_in[3]),
    .slice_id   (3'd3),
    .alarm_out  (slice_alarm[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  pmon_slice u_slice_tx0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[4]),
    .ft_in      (ft_in[4]),
    .ft_out     ({ft_lane2[4], ft_lane1[4], ft_lane0[4]}),
    .reg_req_in (req_in[4]),
    .reg_rsp_out(rsp_out[4]),
    .reg_req_out(req_out[4]),
    .reg_rsp_in (rsp_in[4]),
    .slice_id   (3'd4),
    .alarm_out  (slice_alarm[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  pmon_slice u_slice_tx1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[5]),
    .ft_in      (ft_in[5]),
    .ft_out     ({ft_lane2[5], ft_lane1[5], ft_lane0[5]}),
    .reg_req_in (req_in[5]),
    .reg_rsp_out(rsp_out[5]),
    .reg_req_out(req_out[5]),
    .reg_rsp_in (rsp_in[5]),
    .slice_id   (3'd5),
    .alarm_out  (slice_alarm[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  pmon_slice u_slice_tx2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[6]),
    .ft_in      (ft_in[6]),
    .ft_out     ({ft_lane2[6], ft_lane1[6], ft_lane0[6]}),
    .reg_req_in (req_in[6]),
    .reg_rsp_out(rsp_out[6]),
    .reg_req_out(req_out[6]),
    .reg_rsp_in (rsp_in[6]),
    .slice_id   (3'd6),
    .alarm_out  (slice_alarm[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  pmon_slice u_slice_tx3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_in     (tap_in[7]),
    .ft_in      (ft_in[7]),
    .ft_out     ({ft_lane2[7], ft_lane1[7], ft_lane0[7]}),
    .reg_req_in (req_in[7]),
    .reg_rsp_out(rsp_out[7]),
    .reg_req_out(req_out[7]),
    .reg_rsp_in (rsp_in[7]),
    .slice_id   (3'd7),
    .alarm_out  (slice_alarm[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // chains of the top's own flops are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
