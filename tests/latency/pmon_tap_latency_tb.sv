// Tap and alarm latency check
`timescale 1ns/1ps

module pmon_tap_latency_tb;
  import pmon_model_pkg::*;

  localparam int DEPTH = 8;
  localparam int CYCLES = 9000;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [165:0] tap [8];
  logic pm_tick = 1'b0;
  logic [2:0] alarm [8];
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [35:0] scan_out;

  pmon_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .tap_rx0      (tap[0]),
    .tap_rx1      (tap[1]),
    .tap_rx2      (tap[2]),
    .tap_rx3      (tap[3]),
    .tap_tx0      (tap[4]),
    .tap_tx1      (tap[5]),
    .tap_tx2      (tap[6]),
    .tap_tx3      (tap[7]),
    .alarm_rx0    (alarm[0]),
    .alarm_rx1    (alarm[1]),
    .alarm_rx2    (alarm[2]),
    .alarm_rx3    (alarm[3]),
    .alarm_tx0    (alarm[4]),
    .alarm_tx1    (alarm[5]),
    .alarm_tx2    (alarm[6]),
    .alarm_tx3    (alarm[7]),
    .pm_tick      (pm_tick),
    .ahb_hsel     (1'b0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_haddr    (16'h0),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (36'h0),
    .scan_out     (scan_out)
  );

  // probes at the south edge and at each slice
  logic [165:0] edge_word [8];
  logic [166:0] slice_word [8];
  logic [2:0] slice_alarm [8];
  logic [2:0] edge_alarm [8];

  assign edge_word[0] = dut.u_tap_station_rx0.edge_word;
  assign edge_word[1] = dut.u_tap_station_rx1.edge_word;
  assign edge_word[2] = dut.u_tap_station_rx2.edge_word;
  assign edge_word[3] = dut.u_tap_station_rx3.edge_word;
  assign edge_word[4] = dut.u_tap_station_tx0.edge_word;
  assign edge_word[5] = dut.u_tap_station_tx1.edge_word;
  assign edge_word[6] = dut.u_tap_station_tx2.edge_word;
  assign edge_word[7] = dut.u_tap_station_tx3.edge_word;
  assign slice_word[0] = dut.u_slice_rx0.u_tap_input.tap_q;
  assign slice_word[1] = dut.u_slice_rx1.u_tap_input.tap_q;
  assign slice_word[2] = dut.u_slice_rx2.u_tap_input.tap_q;
  assign slice_word[3] = dut.u_slice_rx3.u_tap_input.tap_q;
  assign slice_word[4] = dut.u_slice_tx0.u_tap_input.tap_q;
  assign slice_word[5] = dut.u_slice_tx1.u_tap_input.tap_q;
  assign slice_word[6] = dut.u_slice_tx2.u_tap_input.tap_q;
  assign slice_word[7] = dut.u_slice_tx3.u_tap_input.tap_q;
  assign slice_alarm[0] = dut.u_slice_rx0.alarm_out;
  assign slice_alarm[1] = dut.u_slice_rx1.alarm_out;
  assign slice_alarm[2] = dut.u_slice_rx2.alarm_out;
  assign slice_alarm[3] = dut.u_slice_rx3.alarm_out;
  assign slice_alarm[4] = dut.u_slice_tx0.alarm_out;
  assign slice_alarm[5] = dut.u_slice_tx1.alarm_out;
  assign slice_alarm[6] = dut.u_slice_tx2.alarm_out;
  assign slice_alarm[7] = dut.u_slice_tx3.alarm_out;
  assign edge_alarm[0] = dut.u_alarm_return_rx0.edge_alarm;
  assign edge_alarm[1] = dut.u_alarm_return_rx1.edge_alarm;
  assign edge_alarm[2] = dut.u_alarm_return_rx2.edge_alarm;
  assign edge_alarm[3] = dut.u_alarm_return_rx3.edge_alarm;
  assign edge_alarm[4] = dut.u_alarm_return_tx0.edge_alarm;
  assign edge_alarm[5] = dut.u_alarm_return_tx1.edge_alarm;
  assign edge_alarm[6] = dut.u_alarm_return_tx2.edge_alarm;
  assign edge_alarm[7] = dut.u_alarm_return_tx3.edge_alarm;

  // history of sampled values, newest first
  logic [165:0] pin_history [8][DEPTH];
  logic [165:0] edge_history [8][DEPTH];
  logic tick_history [DEPTH + 16];
  logic [2:0] alarm_history [8][DEPTH];

  int failures = 0;
  int checked = 0;
  int tick_latency [8];
  int alarm_changes [8];
  int cycle = 0;
  real core_period = 0.889;
  bit garbage = 1'b0;

  pmon_stream stream [8];

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #1.25 clk_fab = ~clk_fab;
    end
  end

  // drive taps from the stream model, with idle gaps and a tick
  always @(negedge clk_core) begin
    for (int s = 0; s < 8; s++) begin
      logic [71:0] slot0;
      logic [71:0] slot1;
      logic [165:0] word;
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      word[71] = 1'b0;
      word[143] = 1'b0;
      if (stream[s] != null && cycle % 7 != 3) begin
        stream[s].slots(longint'(cycle), slot0, slot1);
        word[71:0] = slot0;
        word[143:72] = slot1;
        if (garbage) begin
          word[65:0] = {$urandom, $urandom, $urandom};
        end
      end
      tap[s] <= word;
    end
    pm_tick <= cycle == 900 || cycle == 1700 || cycle == 2600;
  end

  // compare every slice input with the south edge three cycles before
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 8; s++) begin
      for (int d = DEPTH - 1; d > 0; d--) begin
        pin_history[s][d] = pin_history[s][d-1];
        edge_history[s][d] = edge_history[s][d-1];
        alarm_history[s][d] = alarm_history[s][d-1];
      end
    end
    for (int d = DEPTH + 15; d > 0; d--) begin
      tick_history[d] = tick_history[d-1];
    end
    #0.05;
    for (int s = 0; s < 8; s++) begin
      pin_history[s][0] = tap[s];
      edge_history[s][0] = edge_word[s];
      alarm_history[s][0] = slice_alarm[s];
    end
    tick_history[0] = pm_tick;
    if (cycle > 40) begin
      for (int s = 0; s < 8; s++) begin
        checked++;
        if (edge_word[s] != pin_history[s][0]) begin
          failures++;
          if (failures < 20) $display("%0.1f ns slice %0d: south-edge register does not hold the tap pin of the last edge", $realtime, s);
        end
        if (slice_word[s][165:0] != edge_history[s][3]) begin
          failures++;
          if (failures < 20) $display("%0.1f ns slice %0d: input register is not the south-edge register three cycles before", $realtime, s);
        end
        if (slice_word[s][166]) begin
          int latency;
          latency = -1;
          for (int d = DEPTH + 15; d >= 1; d--) begin
            if (tick_history[d]) begin
              latency = d;
            end
          end
          if (tick_latency[s] == 0) begin
            tick_latency[s] = latency;
          end
          else if (tick_latency[s] != latency) begin
            failures++;
            $display("%0.1f ns slice %0d: tick latency %0d after %0d before", $realtime, s, latency, tick_latency[s]);
          end
        end
        if (alarm_history[s][0] != alarm_history[s][1]) begin
          alarm_changes[s]++;
        end
        if (edge_alarm[s] != alarm_history[s][3] && alarm_history[s][1] == alarm_history[s][2]
            && alarm_history[s][2] == alarm_history[s][3]) begin
          failures++;
          if (failures < 20) $display("%0.1f ns slice %0d: alarm register 0x%0h still differs from the slice alarm 0x%0h set three cycles ago",
                                      $realtime, s, edge_alarm[s], alarm_history[s][3]);
        end
      end
    end
  end

  initial begin
    for (int s = 0; s < 8; s++) begin
      tap[s] = '0;
      tick_latency[s] = 0;
      alarm_changes[s] = 0;
      stream[s] = null;
    end
    repeat (12) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    // lock the slices so that the block-lock alarm falls, then upset them all
    for (int s = 0; s < 8; s++) begin
      stream[s] = new($sformatf("slice%0d", s), 0, 40 + s);
      stream[s].randomize_line(2);
    end
    wait (cycle == 6000 || (alarm[0][0] == 1'b0 && alarm[1][0] == 1'b0 && alarm[2][0] == 1'b0 && alarm[3][0] == 1'b0
                            && alarm[4][0] == 1'b0 && alarm[5][0] == 1'b0 && alarm[6][0] == 1'b0 && alarm[7][0] == 1'b0));
    $display("%0.1f ns: every slice block locked, sending random chunks", $realtime);
    garbage = 1'b1;
    wait (cycle == CYCLES);
    for (int s = 0; s < 8; s++) begin
      $display("slice %0d: input three cycles after the south edge, tick latency %0d, %0d alarm changes",
               s, tick_latency[s], alarm_changes[s]);
      if (tick_latency[s] == 0 || tick_latency[s] != tick_latency[0]) begin
        failures++;
        $display("slice %0d: tick latency %0d differs from slice 0 (%0d) or no tick arrived", s, tick_latency[s], tick_latency[0]);
      end
      if (alarm_changes[s] < 2) begin
        failures++;
        $display("slice %0d: only %0d alarm changes seen, the alarm path is not exercised", s, alarm_changes[s]);
      end
    end
    $display("%0d comparisons, %0d failures", checked, failures);
    if (failures > 0) begin
      $display("LATENCY FAIL");
      $error("latency check failed");
    end
    else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
