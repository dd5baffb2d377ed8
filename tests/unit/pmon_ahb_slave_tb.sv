// AHB slave and readout testbench

module pmon_ahb_slave_tb;
  import pmon_pkg::*;

  localparam int TIMEOUT = 4000;
  localparam logic [31:0] TOP_ID = 32'h504D4F4E;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_fab_pin_n = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always begin
    #444 clk_core = 1'b1;
    #445 clk_core = 1'b0;
  end

  initial begin
    #317;
    forever begin
      #1250 clk_fab = ~clk_fab;
    end
  end

  pmon_reset_sync u_reset_sync_core (
    .clk      (clk_core),
    .rst_pin_n(rst_core_pin_n),
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n)
  );

  pmon_reset_sync u_reset_sync_fab (
    .clk      (clk_fab),
    .rst_pin_n(rst_fab_pin_n),
    .scan_mode(scan_mode),
    .rst_n    (fab_rst_n)
  );

  // AHB bus, a single slave
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [23:0] alarms = '0;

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

  logic [1:0]               chain_start;
  logic [1:0]               chain_answer_valid;
  logic [1:0]               chain_answer_error;
  logic [1:0][63:0]         chain_answer_data;
  logic [1:0][15:0]         chain_answer_interval;
  logic [1:0][REQ_BITS-1:0] chain_req;
  logic [1:0][RSP_BITS-1:0] chain_rsp = '0;

  pmon_ahb_slave dut (
    .clk              (clk_fab),
    .rst_n            (fab_rst_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .alarms           (alarms),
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

  pmon_readout_handshake u_handshake (
    .clk            (clk_fab),
    .rst_n          (fab_rst_n),
    .scan_en        (scan_en),
    .rst_core_pin_n (rst_core_pin_n),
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

  pmon_readout_master u_readout_master (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .rst_fab_pin_n        (rst_fab_pin_n),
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

  for (genvar c = 0; c < 2; c++) begin : g_column
    pmon_chain_master u_chain_master (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .start          (chain_start[c]),
      .seq            (req_seq),
      .slice          (req_slice),
      .op             (req_op),
      .addr           (req_addr),
      .wdata          (req_wdata),
      .reg_req        (chain_req[c]),
      .reg_rsp        (chain_rsp[c]),
      .answer_valid   (chain_answer_valid[c]),
      .answer_error   (chain_answer_error[c]),
      .answer_data    (chain_answer_data[c]),
      .answer_interval(chain_answer_interval[c])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  // Chain model: the slices of both columns seen from row 4. Each request
  // answers after model_delay cycles, or slow_cycles once when that is set.
  // Register index 0xEE answers with the error bit.
  logic [31:0]         model_regs [8][256];
  logic [1:0]          model_busy = '0;
  int                  model_count [2];
  logic [REQ_BITS-1:0] model_request [2];
  int                  model_serial [2];
  int                  model_delay = 8;
  int                  slow_cycles = 0;
  int                  serial = 0;
  int                  answers = 0;
  int                  last_serial = 0;
  logic [63:0]         last_counter = '0;
  logic [15:0]         last_interval = '0;

  function automatic logic [63:0] counter_value(input int number, input logic [2:0] slice, input logic [7:0] addr);
    return {5'h18, slice, addr, 16'(number), 16'(number) ^ 16'h5A5A, 5'd0, slice, addr};
  endfunction

  always @(posedge clk_core) begin
    logic [RSP_BITS-1:0] response;
    logic [2:0]          slice;
    logic [7:0]          addr;
    chain_rsp <= '0;
    if (!core_rst_n) begin
      model_busy = '0;
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 256; i++) begin
          model_regs[s][i] = {16'h534C, 8'(s), 8'(i)};
        end
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (chain_req[c][0]) begin
          if (model_busy != 2'b00) fail("a second request entered a chain");
          if (chain_req[c][4] != 1'(c)) fail("request on the wrong column");
          serial++;
          model_busy[c] = 1'b1;
          model_request[c] = chain_req[c];
          model_serial[c] = serial;
          model_count[c] = (slow_cycles > 0) ? slow_cycles : model_delay;
          slow_cycles = 0;
        end else if (model_busy[c]) begin
          model_count[c]--;
          if (model_count[c] == 0) begin
            model_busy[c] = 1'b0;
            slice = model_request[c][4:2];
            addr = model_request[c][14:7];
            response = '0;
            response[0] = 1'b1;
            response[1] = model_request[c][1];
            case (model_request[c][6:5])
              2'd0: begin
                if (addr == 8'hEE) begin
                  response[2] = 1'b1;
                end else begin
                  response[66:3] = {32'd0, model_regs[slice][addr]};
                end
              end
              2'd1: model_regs[slice][addr] = model_request[c][46:15];
              2'd2: begin
                response[66:3] = counter_value(model_serial[c], slice, addr);
                response[82:67] = {5'd0, slice, addr};
                last_counter = response[66:3];
                last_interval = response[82:67];
              end
              default: response[2] = 1'b1;
            endcase
            answers++;
            last_serial = model_serial[c];
            chain_rsp[c] <= response;
          end
        end
      end
    end
  end

  // AHB master with pipelined address and data phases
  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
  } transfer_t;

  transfer_t transfers [$];
  logic      data_phase_active = 1'b0;

  task automatic drive_address(input transfer_t transfer);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = transfer.addr;
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
  endtask

  // call just after a rising edge of clk_fab
  task automatic run_transfers();
    int          count;
    int          cycles;
    logic        ready;
    logic        resp;
    logic        first_error;
    logic [31:0] data;
    count = transfers.size();
    drive_address(transfers[0]);
    for (int i = 0; i <= count; i++) begin
      cycles = 0;
      first_error = 1'b0;
      forever begin
        @(negedge clk_fab);
        cycles++;
        ready = ahb_hreadyout;
        resp = ahb_hresp;
        data = ahb_hrdata;
        if (i > 0) begin
          if (resp && ready && !first_error) fail($sformatf("ERROR at 0x%04h without its first cycle", transfers[i - 1].addr));
          if (!resp && first_error) fail($sformatf("ERROR at 0x%04h lost its second cycle", transfers[i - 1].addr));
          if (resp && !ready && first_error) fail($sformatf("ERROR at 0x%04h longer than two cycles", transfers[i - 1].addr));
          first_error = resp && !ready;
        end
        if (cycles > TIMEOUT) begin
          fail("transfer timed out");
          break;
        end
        if (ready) break;
      end
      @(posedge clk_fab);
      #100;
      if (i > 0) begin
        transfers[i - 1].resp = resp;
        transfers[i - 1].rdata = data;
        transfers[i - 1].cycles = cycles;
      end
      if (i < count) begin
        ahb_hwdata = transfers[i].wdata;
        data_phase_active = 1'b1;
        if (i + 1 < count) begin
          drive_address(transfers[i + 1]);
        end else begin
          drive_idle();
        end
      end else begin
        data_phase_active = 1'b0;
      end
    end
  endtask

  task automatic access(input logic [15:0] addr, input logic write, input logic [2:0] size,
                        input logic [31:0] wdata, output logic resp, output logic [31:0] rdata,
                        output int cycles);
    transfers.delete();
    transfers.push_back('{addr, write, size, wdata, 1'b0, 32'd0, 0});
    run_transfers();
    resp = transfers[0].resp;
    rdata = transfers[0].rdata;
    cycles = transfers[0].cycles;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    access(addr, 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
    if (resp || rdata !== expected) begin
      fail($sformatf("%s: read 0x%04h gave resp %0d data 0x%08h, expected OKAY 0x%08h", name, addr, resp, rdata, expected));
    end
  endtask

  task automatic expect_local(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                              input logic [31:0] expected, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    access(addr, write, 3'd2, wdata, resp, rdata, cycles);
    if (resp || cycles != 1 || (!write && rdata !== expected)) begin
      fail($sformatf("%s: 0x%04h gave resp %0d data 0x%08h in %0d cycles", name, addr, resp, rdata, cycles));
    end
  endtask

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    access(addr, write, size, 32'hFFFF_FFFF, resp, rdata, cycles);
    if (!resp || cycles != 2) begin
      fail($sformatf("%s: 0x%04h size %0d gave resp %0d in %0d cycles, expected a two-cycle ERROR", name, addr, size, resp, cycles));
    end
  endtask

  function automatic logic [15:0] slice_register(input int slice, input int index);
    return 16'h2000 + 16'(slice) * 16'h400 + 16'(index) * 16'd4;
  endfunction

  function automatic logic [15:0] counter_address(input int slice, input int live, input int counter, input int word);
    return 16'h8000 + 16'(slice) * 16'h1000 + 16'(live) * 16'h800 + 16'(counter) * 16'd8 + 16'(word) * 16'd4;
  endfunction

  // no transfer completes while the slave is in reset
  always @(negedge clk_fab) begin
    if (!fab_rst_n && data_phase_active && ahb_hreadyout) fail("transfer completed during the fabric reset");
  end

  initial begin
    logic        resp;
    logic [31:0] rdata;
    int          cycles;
    int          first_serial;
    int          attempts;
    logic [63:0] expected;

    $display("ahb slave: reset both domains");
    repeat (10) @(posedge clk_fab);
    rst_core_pin_n = 1'b1;
    rst_fab_pin_n = 1'b1;
    repeat (10) @(posedge clk_fab);
    #100;

    $display("ahb slave: top registers");
    expect_local(16'h0000, 1'b0, 32'd0, TOP_ID, "TOP_ID");
    expect_local(16'h0000, 1'b1, 32'h1234_5678, 32'd0, "TOP_ID write");
    expect_local(16'h0000, 1'b0, 32'd0, TOP_ID, "TOP_ID after write");
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0000, "TOP_STATUS idle");
    expect_local(16'h0010, 1'b1, 32'hFFAB_CDEF, 32'd0, "ALARM_MASK write");
    expect_local(16'h0010, 1'b0, 32'd0, 32'h00AB_CDEF, "ALARM_MASK");
    expect_local(16'h0014, 1'b0, 32'd0, 32'd0, "COUNTER_HIGH after reset");
    expect_local(16'h0018, 1'b0, 32'd0, 32'd0, "COUNTER_INTERVAL after reset");
    expect_local(16'h0014, 1'b1, 32'hFFFF_FFFF, 32'd0, "COUNTER_HIGH write");
    expect_local(16'h0014, 1'b0, 32'd0, 32'd0, "COUNTER_HIGH after write");

    $display("ahb slave: alarms");
    alarms = 24'h800005;
    repeat (4) @(posedge clk_fab);
    #100;
    expect_local(16'h0008, 1'b0, 32'd0, 32'h0080_0005, "ALARMS");
    expect_local(16'h000C, 1'b0, 32'd0, 32'h0080_0005, "ALARM_STICKY set");
    expect_local(16'h0010, 1'b1, 32'h00FF_FFFF, 32'd0, "ALARM_MASK all");
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0000, "TOP_STATUS masked");
    expect_local(16'h0010, 1'b1, 32'h007F_FFFF, 32'd0, "ALARM_MASK but 23");
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0004, "TOP_STATUS alarm");
    alarms = 24'h000004;
    repeat (4) @(posedge clk_fab);
    #100;
    expect_local(16'h000C, 1'b1, 32'h0080_0005, 32'd0, "ALARM_STICKY clear");
    expect_local(16'h000C, 1'b0, 32'd0, 32'h0000_0004, "ALARM_STICKY held by a high alarm");
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0000, "TOP_STATUS alarm masked");
    alarms = 24'h000000;

    $display("ahb slave: ERROR responses");
    expect_error(16'h0000, 1'b0, 3'd0, "byte read");
    expect_error(16'h0000, 1'b0, 3'd1, "halfword read");
    expect_error(16'h0000, 1'b1, 3'd3, "doubleword write");
    expect_error(slice_register(1, 1), 1'b0, 3'd1, "halfword slice read");
    expect_error(16'h0002, 1'b0, 3'd2, "unaligned");
    expect_error(16'h001C, 1'b0, 3'd2, "past the top registers");
    expect_error(16'h0100, 1'b0, 3'd2, "top window hole");
    expect_error(16'h1FFC, 1'b1, 3'd2, "top window end");
    expect_error(16'h4000, 1'b0, 3'd2, "gap start");
    expect_error(16'h7FFC, 1'b0, 3'd2, "gap end");
    expect_error(counter_address(0, 0, 128, 0), 1'b0, 3'd2, "counter 128");
    expect_error(counter_address(3, 1, 5, 0), 1'b1, 3'd2, "counter low write");
    expect_error(counter_address(3, 1, 5, 1), 1'b1, 3'd2, "counter high write");

    $display("ahb slave: slice registers over the chain");
    for (int s = 0; s < 8; s++) begin
      expect_read(slice_register(s, 0), {16'h534C, 8'(s), 8'h00}, "slice register 0");
    end
    access(slice_register(3, 1), 1'b1, 3'd2, 32'h1234_5678, resp, rdata, cycles);
    if (resp || cycles < 4) fail($sformatf("slice write gave resp %0d in %0d cycles", resp, cycles));
    $display("ahb slave: slice write took %0d cycles", cycles);
    expect_read(slice_register(3, 1), 32'h1234_5678, "slice register written");
    access(slice_register(6, 255), 1'b1, 3'd2, 32'hCAFE_F00D, resp, rdata, cycles);
    expect_read(slice_register(6, 255), 32'hCAFE_F00D, "slice 6 register 255");
    access(slice_register(2, 32'hEE), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
    if (!resp || cycles < 4) fail("slice error answer did not end with ERROR");

    $display("ahb slave: counter reads");
    for (int s = 0; s < 8; s += 3) begin
      access(counter_address(s, s % 2, 91 - s, 0), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
      if (resp || rdata !== last_counter[31:0]) fail($sformatf("counter low word 0x%08h, expected 0x%08h", rdata, last_counter[31:0]));
      if (last_interval[7] != 1'(s % 2) || last_interval[10:8] != 3'(s)) fail("counter request fields");
      expect_local(16'h0014, 1'b0, 32'd0, last_counter[63:32], "COUNTER_HIGH");
      expect_local(16'h0018, 1'b0, 32'd0, {16'd0, last_interval}, "COUNTER_INTERVAL");
      expect_local(counter_address(7 - s, 1, 3, 1), 1'b0, 32'd0, last_counter[63:32], "counter high word");
    end
    access(slice_register(0, 4), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
    expect_local(16'h0014, 1'b0, 32'd0, last_counter[63:32], "COUNTER_HIGH kept over a register read");

    $display("ahb slave: pipelined transfers");
    transfers.delete();
    transfers.push_back('{16'h0001, 1'b0, 3'd2, 32'd0, 1'b0, 32'd0, 0});
    transfers.push_back('{slice_register(5, 0), 1'b0, 3'd2, 32'd0, 1'b0, 32'd0, 0});
    transfers.push_back('{16'h0000, 1'b0, 3'd2, 32'd0, 1'b0, 32'd0, 0});
    transfers.push_back('{slice_register(1, 9), 1'b1, 3'd2, 32'h0BAD_F00D, 1'b0, 32'd0, 0});
    transfers.push_back('{slice_register(1, 9), 1'b0, 3'd2, 32'd0, 1'b0, 32'd0, 0});
    transfers.push_back('{16'h0004, 1'b0, 3'd0, 32'd0, 1'b0, 32'd0, 0});
    run_transfers();
    if (!transfers[0].resp || transfers[0].cycles != 2) fail("pipelined ERROR");
    if (transfers[1].resp || transfers[1].rdata !== 32'h534C_0500) fail("pipelined slice read");
    if (transfers[2].resp || transfers[2].rdata !== TOP_ID || transfers[2].cycles != 1) fail("pipelined TOP_ID");
    if (transfers[3].resp) fail("pipelined slice write");
    if (transfers[4].resp || transfers[4].rdata !== 32'h0BAD_F00D) fail("pipelined read after write");
    if (!transfers[5].resp) fail("pipelined byte read");

    $display("ahb slave: core reset during a readout");
    slow_cycles = 3000;
    fork
      access(counter_address(4, 0, 7, 0), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
      begin
        repeat (200) @(posedge clk_core);
        rst_core_pin_n = 1'b0;
      end
    join
    if (!resp) fail("readout during a core reset did not end with ERROR");
    if (cycles > 120) fail($sformatf("readout during a core reset took %0d cycles", cycles));
    $display("ahb slave: readout ended with ERROR after %0d cycles", cycles);
    expect_error(slice_register(0, 0), 1'b0, 3'd2, "slice read in core reset");
    expect_error(counter_address(5, 1, 0, 0), 1'b0, 3'd2, "counter read in core reset");
    expect_local(counter_address(5, 1, 0, 1), 1'b0, 32'd0, last_counter[63:32], "counter high word in core reset");
    expect_local(16'h0000, 1'b0, 32'd0, TOP_ID, "TOP_ID in core reset");
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0001, "TOP_STATUS in core reset");
    repeat (20) @(posedge clk_fab);
    #100;
    rst_core_pin_n = 1'b1;
    access(slice_register(7, 0), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
    if (!resp || cycles != 2) fail("slice read in the first cycle after the core reset was not an ERROR");
    attempts = 0;
    do begin
      access(slice_register(7, 0), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
      attempts++;
    end while (resp && attempts < 20);
    if (resp || rdata !== 32'h534C_0700) fail("slice read after the core reset");
    $display("ahb slave: core served again after %0d more ERROR responses", attempts - 1);
    expect_local(16'h0004, 1'b0, 32'd0, 32'h0000_0000, "TOP_STATUS after core reset");

    $display("ahb slave: fabric reset during a readout");
    slow_cycles = 1500;
    first_serial = serial + 1;
    fork
      access(counter_address(2, 0, 33, 0), 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
      begin
        repeat (100) @(posedge clk_core);
        rst_fab_pin_n = 1'b0;
        repeat (10) @(posedge clk_fab);
        rst_fab_pin_n = 1'b1;
      end
    join
    if (answers < first_serial) fail("the core did not finish the request on the chain");
    if (last_serial != first_serial + 1) fail($sformatf("answer came from request %0d, expected %0d", last_serial, first_serial + 1));
    expected = counter_value(first_serial + 1, 3'd2, 8'd33);
    if (resp || rdata !== expected[31:0]) fail($sformatf("readout after the fabric reset gave resp %0d data 0x%08h", resp, rdata));
    $display("ahb slave: readout carried out again after the reset, %0d cycles", cycles);
    expect_local(16'h0010, 1'b0, 32'd0, 32'h0000_0000, "ALARM_MASK after fabric reset");
    expect_local(16'h0014, 1'b0, 32'd0, last_counter[63:32], "COUNTER_HIGH after fabric reset");

    $display("ahb slave: transfers during and just after a fabric reset");
    rst_fab_pin_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    #100;
    fork
      access(16'h0000, 1'b0, 3'd2, 32'd0, resp, rdata, cycles);
      begin
        repeat (8) @(posedge clk_fab);
        rst_fab_pin_n = 1'b1;
      end
    join
    if (resp || rdata !== TOP_ID || cycles < 8) fail($sformatf("TOP_ID in fabric reset gave resp %0d data 0x%08h in %0d cycles", resp, rdata, cycles));
    rst_fab_pin_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    #100;
    fork
      access(slice_register(4, 1), 1'b1, 3'd2, 32'h0000_0055, resp, rdata, cycles);
      begin
        repeat (5) @(posedge clk_fab);
        rst_fab_pin_n = 1'b1;
      end
    join
    if (resp) fail("slice write in fabric reset");
    expect_read(slice_register(4, 1), 32'h0000_0055, "slice write in fabric reset");
    rst_fab_pin_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    #100;
    rst_fab_pin_n = 1'b1;
    expect_read(slice_register(1, 0), 32'h534C_0100, "slice read in the first cycle after the fabric reset");

    if (errors == 0) begin
      $display("PASS: ahb slave, %0d chain requests", serial);
    end else begin
      $display("FAIL: ahb slave, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
