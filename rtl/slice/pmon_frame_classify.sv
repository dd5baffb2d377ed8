// Frame classification

module pmon_frame_classify
  import pmon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_valid,
  input  logic [15:0] frame_length,
  input  logic        frame_fcs_good,
  input  logic [1:0]  frame_class,
  input  logic        frame_half,
  input  logic [15:0] max_len,
  output logic [C_BIN_FIRST+9:C_FRAMES_ALL] hits,
  output logic [15:0] octets,
  output logic        event_half
);

  logic short_frame;
  logic long_frame;
  logic frame_ok;
  logic [9:0] size_bin;
  logic [C_BIN_FIRST+9:C_FRAMES_ALL] hits_next;

  // compare against the size limits
  assign short_frame = (frame_length < 16'd64);
  assign long_frame = (frame_length > max_len);
  assign frame_ok = frame_fcs_good & ~short_frame & ~long_frame;

  // pick the size bin
  always_comb begin
    size_bin = '0;
    if (frame_length == 16'd64) size_bin[0] = 1'b1;
    else if (frame_length < 16'd128) size_bin[1] = 1'b1;
    else if (frame_length < 16'd256) size_bin[2] = 1'b1;
    else if (frame_length < 16'd512) size_bin[3] = 1'b1;
    else if (frame_length < 16'd1024) size_bin[4] = 1'b1;
    else if (frame_length < 16'd1519) size_bin[5] = 1'b1;
    else if (frame_length < 16'd2048) size_bin[6] = 1'b1;
    else if (frame_length < 16'd4096) size_bin[7] = 1'b1;
    else if (frame_length < 16'd9216) size_bin[8] = 1'b1;
    else size_bin[9] = 1'b1;
  end

  // map the frame to its counters
  always_comb begin
    hits_next = '0;
    hits_next[C_FRAMES_ALL] = 1'b1;
    hits_next[C_FRAMES_OK] = frame_ok;
    hits_next[C_OCTETS_ALL] = 1'b1;
    hits_next[C_OCTETS_OK] = frame_ok;
    hits_next[C_FCS_ERRORS] = ~frame_fcs_good & ~short_frame;
    hits_next[C_UNICAST_OK] = frame_ok & (frame_class == 2'd0);
    hits_next[C_MULTICAST_OK] = frame_ok & (frame_class == 2'd1);
    hits_next[C_BROADCAST_OK] = frame_ok & (frame_class == 2'd2);
    hits_next[C_UNDERSIZE] = short_frame & frame_fcs_good;
    hits_next[C_FRAGMENTS] = short_frame & ~frame_fcs_good;
    hits_next[C_OVERSIZE] = long_frame & frame_fcs_good;
    hits_next[C_JABBERS] = long_frame & ~frame_fcs_good;
    hits_next[C_BIN_FIRST+9:C_BIN_FIRST] = short_frame ? 10'd0 : size_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits <= '0;
      octets <= '0;
      event_half <= 1'b0;
    end
    else begin
      hits <= frame_valid ? hits_next : '0;
      octets <= frame_length;
      event_half <= frame_half;
    end
  end

endmodule
