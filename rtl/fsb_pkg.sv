// Jhelum-FSB sizes and field layouts
package fsb_pkg;

  // sketch geometry
  localparam int ROWS = 3;
  localparam int LANES = 2;
  localparam int BANKS_PER_ROW = 8;
  localparam int BANKS = ROWS * BANKS_PER_ROW;
  localparam int BANK_BITS = 3;
  localparam int SLOT_BITS = 6;
  localparam int ADDR_BITS = 7;

  // counters
  localparam int PKT_BITS = 24;
  localparam int BYTE_BITS = 40;
  localparam int WORD_BITS = PKT_BITS + BYTE_BITS;
  localparam int LEN_BITS = 14;
  localparam int BINC_BITS = 15;
  localparam int PINC_BITS = 2;

  // keys and hashes
  localparam int KEY_BITS = 128;
  localparam int CRC_BITS = 32;
  localparam int FP_BITS = 40;
  localparam logic [31:0] ROW0_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] ROW1_POLY = 32'h1EDC_6F41;
  localparam logic [31:0] ROW2_POLY = 32'h741B_8CD7;
  localparam logic [39:0] FP_POLY = 40'h00_0482_0009;

  // pipeline sizing
  localparam int QUEUE_DEPTH = 7;
  localparam int COMPLETION_DEPTH = 7;
  localparam int WINDOW = 16;
  localparam int HH_ENTRIES = 8;

  // configuration record: seeds and threshold of one block
  localparam int CFG_BITS = 176;
  localparam int CFG_SEED0_LSB = 0;
  localparam int CFG_SEED1_LSB = 32;
  localparam int CFG_SEED2_LSB = 64;
  localparam int CFG_FP_SEED_LSB = 96;
  localparam int CFG_THRESHOLD_LSB = 136;

  // stream
  localparam int STREAM_BITS = 256;
  localparam logic [7:0] FORMAT_VERSION = 8'd1;
  localparam logic [31:0] BLOCK_ID_VALUE = 32'h4653_4201;

  // maintenance operations sent by the drain engine
  localparam logic MNT_DRAIN = 1'b0;
  localparam logic MNT_INIT = 1'b1;

endpackage
