// AHB-Lite slave

module pmon_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // alarm levels from the core domain, bit 3s+k
  input  logic [23:0] alarms,

  // readout handshake
  output logic        readout_start,
  output logic [1:0]  readout_op,
  output logic [2:0]  readout_slice,
  output logic [7:0]  readout_addr,
  output logic [31:0] readout_wdata,
  input  logic        readout_idle,
  input  logic        readout_in_flight,
  input  logic        core_in_reset,
  input  logic        core_down,
  input  logic        answer_valid,
  input  logic        answer_abort,
  input  logic        answer_error,
  input  logic [63:0] answer_data,
  input  logic [15:0] answer_interval
);

  localparam logic [31:0] TOP_ID = 32'h504D4F4E;

  localparam logic [2:0] A_TOP_ID = 3'd0;
  localparam logic [2:0] A_TOP_STATUS = 3'd1;
  localparam logic [2:0] A_ALARMS = 3'd2;
  localparam logic [2:0] A_ALARM_STICKY = 3'd3;
  localparam logic [2:0] A_ALARM_MASK = 3'd4;
  localparam logic [2:0] A_COUNTER_HIGH = 3'd5;
  localparam logic [2:0] A_COUNTER_INTERVAL = 3'd6;

  // address phase
  logic        address_taken;
  logic        phase_clk;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_word;
  logic [15:0] phase_addr;

  assign address_taken = ahb_hready & ahb_hsel & ahb_htrans[1];

  pmon_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (address_taken),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_write <= ahb_hwrite;
    phase_word <= ahb_hsize == 3'd2;
    phase_addr <= ahb_haddr;
  end

  // The data phase flag follows hready only and ignores the reset, so a
  // transfer offered in reset is kept and served when the reset ends.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  // decode the captured address
  logic aligned;
  logic top_mapped;
  logic slice_window;
  logic counter_window;
  logic counter_mapped;
  logic counter_high_read;
  logic phase_bad;
  logic phase_local;
  logic phase_core;

  assign aligned = phase_addr[1:0] == 2'b00;
  assign top_mapped = phase_addr[15:5] == 11'd0 && phase_addr[4:2] <= A_COUNTER_INTERVAL;
  assign slice_window = phase_addr[15:13] == 3'b001;
  assign counter_window = phase_addr[15];
  assign counter_mapped = counter_window & ~phase_addr[10];
  assign counter_high_read = counter_mapped & phase_addr[2];

  assign phase_bad = ~phase_word
                   | ~aligned
                   | ~(top_mapped | slice_window | counter_mapped)
                   | (counter_window & phase_write);
  assign phase_local = ~phase_bad & (top_mapped | counter_high_read);
  assign phase_core = ~phase_bad & ~phase_local;

  // data phase
  logic phase_open;
  logic issued;
  logic error_second;
  logic finish_ok;
  logic finish_error;

  assign phase_open = phase_valid & rst_n & ~error_second;

  assign readout_start = phase_open & phase_core & ~issued & ~core_down & readout_idle;

  assign finish_ok = phase_open & (phase_local | (phase_core & issued & answer_valid & ~answer_error));
  assign finish_error = phase_open
                      & (phase_bad
                         | (phase_core & issued & (answer_abort | (answer_valid & answer_error)))
                         | (phase_core & ~issued & core_down));

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge clk) begin
    error_second <= finish_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (finish_ok | finish_error) begin
      issued <= 1'b0;
    end else if (readout_start) begin
      issued <= 1'b1;
    end
  end

  assign ahb_hreadyout = ~phase_valid | error_second | finish_ok;
  assign ahb_hresp = error_second | finish_error;

  // request fields
  assign readout_op = slice_window ? {1'b0, phase_write} : 2'd2;
  assign readout_slice = slice_window ? phase_addr[12:10] : phase_addr[14:12];
  assign readout_addr = slice_window ? phase_addr[9:2] : {phase_addr[11], phase_addr[9:3]};
  assign readout_wdata = ahb_hwdata;

  // top registers
  logic        top_write;
  logic [23:0] alarm_level;
  logic [23:0] alarm_sticky;
  logic [23:0] alarm_mask;
  logic [23:0] sticky_clear;
  logic        mask_write;
  logic        mask_clk;
  logic        counter_load;
  logic        counter_clk;
  logic [31:0] counter_high;
  logic [15:0] counter_interval;
  logic        alarm_summary;

  pmon_sync #(.WIDTH(24)) u_alarm_sync (
    .clk     (clk),
    .async_in(alarms),
    .sync_out(alarm_level)
  );

  assign top_write = finish_ok & phase_write & top_mapped;
  assign mask_write = top_write & (phase_addr[4:2] == A_ALARM_MASK);
  assign sticky_clear = (top_write && phase_addr[4:2] == A_ALARM_STICKY) ? ahb_hwdata[23:0] : 24'd0;

  // a set alarm wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_sticky <= '0;
    end else begin
      alarm_sticky <= alarm_level | (alarm_sticky & ~sticky_clear);
    end
  end

  pmon_clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (mask_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      alarm_mask <= '0;
    end else begin
      alarm_mask <= ahb_hwdata[23:0];
    end
  end

  // latch the high word and interval of a counter read
  assign counter_load = finish_ok & phase_core & counter_window;

  pmon_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      counter_high <= '0;
      counter_interval <= '0;
    end else begin
      counter_high <= answer_data[63:32];
      counter_interval <= answer_interval;
    end
  end

  assign alarm_summary = |(alarm_level & ~alarm_mask);

  // read data
  logic [31:0] top_data;

  always_comb begin
    case (phase_addr[4:2])
      A_TOP_ID:           top_data = TOP_ID;
      A_TOP_STATUS:       top_data = {29'd0, alarm_summary, readout_in_flight, core_in_reset};
      A_ALARMS:           top_data = {8'd0, alarm_level};
      A_ALARM_STICKY:     top_data = {8'd0, alarm_sticky};
      A_ALARM_MASK:       top_data = {8'd0, alarm_mask};
      A_COUNTER_HIGH:     top_data = counter_high;
      A_COUNTER_INTERVAL: top_data = {16'd0, counter_interval};
      default:            top_data = 32'd0;
    endcase
  end

  always_comb begin
    if (top_mapped) begin
      ahb_hrdata = top_data;
    end else if (counter_high_read) begin
      ahb_hrdata = counter_high;
    end else begin
      ahb_hrdata = answer_data[31:0];
    end
  end

endmodule
