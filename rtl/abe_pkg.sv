// Shared sizes, packet codes and register addresses of Muar-ABE.
package abe_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int PAIR_CYCLES = 40 / LANES;
  localparam int TILE_DRAIN_CYCLES = 3 * PAIR_CYCLES;
  localparam int TILES = 8;
  localparam int ROWS = 64;
  localparam int KEYS = 16;
  localparam int BLOCK_WORDS = 384;        // 256-bit words of a block
  localparam int BLOCK_LINK_WORDS = 1536;  // 64-bit link words of a block
  localparam int KEY_WORDS = 24;           // block words of one key

  // SCAN
  localparam int TILE_SCAN_CHAINS = 18;
  localparam int TOP_CORE_SCAN_CHAINS = 24;
  localparam int TOP_FAB_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FAB_SCAN_CHAINS;

  // PACKET TYPES
  localparam logic [3:0] PKT_CONFIG_WRITE = 4'd1;
  localparam logic [3:0] PKT_ROW_LOAD = 4'd2;
  localparam logic [3:0] PKT_LOAD_BLOCK = 4'd3;
  localparam logic [3:0] PKT_START = 4'd4;
  localparam logic [3:0] PKT_RUN_BLOCK = 4'd5;
  localparam logic [3:0] PKT_READ_REQUEST = 4'd6;
  localparam logic [3:0] PKT_READ_RESPONSE = 4'd7;
  localparam logic [3:0] PKT_STATUS = 4'd8;
  localparam logic [3:0] PKT_ABORT = 4'd15;

  localparam logic [11:0] LEN_CONFIG_WRITE = 12'd1;
  localparam logic [11:0] LEN_ROW_LOAD = 12'd33;
  localparam logic [11:0] LEN_BLOCK = 12'd1536;
  localparam logic [11:0] LEN_DQ_ROW = 12'd32;
  localparam logic [11:0] LEN_STATUS = 12'd1;

  localparam logic [3:0] READ_DQ_ROW = 4'd0;
  localparam logic [3:0] READ_BUFFER = 4'd1;
  localparam logic [3:0] READ_STATUS = 4'd2;

  // REGISTERS
  localparam logic [7:0] REG_STEPS = 8'h01;
  localparam logic [7:0] REG_SCALE_LOG2E = 8'h02;
  localparam logic [7:0] REG_SCALE = 8'h03;
  localparam logic [7:0] REG_STATUS_HOPS = 8'h04;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h05;

  localparam logic [31:0] RESET_SCALE_LOG2E = 32'h3E38AA3B;
  localparam logic [31:0] RESET_SCALE = 32'h3E000000;

  // STATUS BITS
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_PADDED = 3;
  localparam int STATUS_DISCARDED = 4;

  localparam logic [31:0] FP32_QNAN = 32'h7FC00000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  // TOP COMPUTE
  localparam int FP32_MUL_LATENCY = 3;
  localparam int EXP2_LATENCY = 3;
  localparam int SOFTMAX_ADD_STAGES = 2;
  localparam int SOFTMAX_LD_DEPTH = 4;
  localparam int SOFTMAX_LATENCY = 2 + 4 * SOFTMAX_ADD_STAGES + 2 * FP32_MUL_LATENCY + EXP2_LATENCY;

  // LINK
  localparam int LINK_FIFO_DEPTH_LOG2 = 3;  // eight entries each way
  localparam int ROW_LOAD_ENTRIES = 9;      // eight Q/dO rows and one L/D word
  localparam int DQ_ROW_ENTRIES = 8;
  localparam logic [63:0] ABORT_HEADER = {PKT_ABORT, 60'd0};

  // TILE
  // A pair's last update comes at most 40 cycles (four lanes) or 58 cycles
  // (two lanes) after its issue when the loop takes its full 20 cycles, which
  // sets the number of pair slots.
  localparam int TILE_ADD_STAGES = 3;
  localparam int TILE_PART_LATENCY = 16 / LANES + 2 + 3 * TILE_ADD_STAGES;
  localparam int TILE_WB_LATENCY = 2;
  localparam int TILE_PAIR_SLOTS = (LANES == 4) ? 4 : 3;
  localparam int TILE_SLOT_BITS = $clog2(TILE_PAIR_SLOTS);
  localparam int TILE_SLOTS_COUNT_BITS = $clog2(TILE_PAIR_SLOTS + 1);
  localparam int TILE_INDEX_BITS = $clog2(8 / LANES);

endpackage
