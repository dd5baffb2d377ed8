// Escanaba-PMON package

package pmon_pkg;

  // counter banks: 2 (128x64 memories) or 4 (64x64 memories)
  localparam int COUNTER_BANKS = 2;
  localparam int COUNTERS = 128;
  localparam int COUNTERS_PER_BANK = COUNTERS / COUNTER_BANKS;
  localparam int BANK_WORDS = 2 * COUNTERS_PER_BANK;
  localparam int BANK_ADDR_BITS = $clog2(BANK_WORDS);

  // tap word
  localparam int TAP_BITS = 166;
  localparam int LANE_BITS = 167;
  localparam int FT_BITS = 3 * LANE_BITS;
  localparam int CHUNK_BITS = 66;
  localparam int SLOT_BITS = 72;
  localparam int FEC_LSB = 144;
  localparam int TICK_BIT = 166;

  // PCS lanes
  localparam int LANES = 20;
  localparam int LANES_40G = 4;

  // register chain
  localparam int REQ_BITS = 47;
  localparam int RSP_BITS = 83;

  localparam logic [1:0] OP_REG_READ = 2'd0;
  localparam logic [1:0] OP_REG_WRITE = 2'd1;
  localparam logic [1:0] OP_COUNTER_READ = 2'd2;

  // drain guard after an accepted tick
  localparam int GUARD_CYCLES = 512;

  // counter map
  localparam int C_BLOCKS = 0;
  localparam int C_ERRORED_BLOCKS = 1;
  localparam int C_FRAMES_ALL = 2;
  localparam int C_FRAMES_OK = 3;
  localparam int C_OCTETS_ALL = 4;
  localparam int C_OCTETS_OK = 5;
  localparam int C_FCS_ERRORS = 6;
  localparam int C_UNICAST_OK = 7;
  localparam int C_MULTICAST_OK = 8;
  localparam int C_BROADCAST_OK = 9;
  localparam int C_UNDERSIZE = 10;
  localparam int C_FRAGMENTS = 11;
  localparam int C_OVERSIZE = 12;
  localparam int C_JABBERS = 13;
  localparam int C_BIN_FIRST = 14;
  localparam int C_FRAMING_ERRORS = 24;
  localparam int C_HI_BER_EVENTS = 25;
  localparam int C_SYNC_HEADER_ERRORS = 26;
  localparam int C_BLOCK_LOCK_LOSSES = 27;
  localparam int C_ALIGNMENT_LOSSES = 28;
  localparam int C_FEC_CODEWORDS = 29;
  localparam int C_FEC_UNCORRECTABLE = 30;
  localparam int C_FEC_CORRECTED_SYMBOLS = 31;
  localparam int C_FEC_HIST_FIRST = 32;
  localparam int C_FEC_LANE_SYMBOLS_FIRST = 48;
  localparam int C_BIP_ERRORS_FIRST = 52;
  localparam int C_SH_ERRORS_FIRST = 72;
  localparam int C_USED = 92;

  // slice registers
  localparam logic [7:0] R_ID = 8'h00;
  localparam logic [7:0] R_CTRL = 8'h01;
  localparam logic [7:0] R_AM_SPACING = 8'h02;
  localparam logic [7:0] R_BER_WINDOW = 8'h03;
  localparam logic [7:0] R_BER_THRESH = 8'h04;
  localparam logic [7:0] R_MAX_LEN = 8'h05;
  localparam logic [7:0] R_STATUS = 8'h08;
  localparam logic [7:0] R_BLOCK_LOCK = 8'h09;
  localparam logic [7:0] R_AM_LOCK = 8'h0A;
  localparam logic [7:0] R_STICKY = 8'h0B;
  localparam logic [7:0] R_INTERVAL = 8'h0C;
  localparam logic [7:0] R_LANE_MAP0 = 8'h10;

endpackage
