// Hash geometry and the bit-serial CRC used for elaboration-time tables
package fsb_hash_pkg;

  import fsb_pkg::*;

  localparam int BUCKET_BITS = BANK_BITS + SLOT_BITS;
  localparam logic [ROWS-1:0][CRC_BITS-1:0] ROW_POLYS = {ROW2_POLY, ROW1_POLY, ROW0_POLY};
  localparam int ROW_SEED_LSB [ROWS] = '{CFG_SEED0_LSB, CFG_SEED1_LSB, CFG_SEED2_LSB};

  // APB register reset values: every seed all ones, threshold zero
  localparam logic [CFG_BITS-1:0] RESET_CFG = {40'h00_0000_0000, 40'hFF_FFFF_FFFF, {3{32'hFFFF_FFFF}}};

  // Most significant key bit first, seed as the start value, no final inversion
  function automatic logic [FP_BITS-1:0] crc(
    input logic [KEY_BITS-1:0] key,
    input logic [FP_BITS-1:0] seed,
    input logic [FP_BITS-1:0] poly,
    input int width
  );
    logic [FP_BITS-1:0] mask;
    logic [FP_BITS-1:0] value;
    logic feedback;
    mask = (FP_BITS'(1) << width) - FP_BITS'(1);
    value = seed & mask;
    for (int bit_index = KEY_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = value[width-1] ^ key[bit_index];
      value = (value << 1) & mask;
      if (feedback) begin
        value = value ^ poly;
      end
    end
    return value;
  endfunction

endpackage
