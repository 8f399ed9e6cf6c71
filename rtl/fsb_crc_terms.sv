// CRC of a key with a zero seed, or of a zero key with a seed, as a fixed XOR network
module fsb_crc_terms
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
#(
  parameter int WIDTH = CRC_BITS,
  parameter logic [FP_BITS-1:0] POLY = FP_BITS'(ROW0_POLY),
  parameter bit SEED_TERMS = 1'b0,
  parameter int IN_BITS = SEED_TERMS ? WIDTH : KEY_BITS,
  parameter int OUT_BITS = WIDTH
) (
  input  logic [IN_BITS-1:0]  data,
  output logic [OUT_BITS-1:0] terms
);

  // Row o of the matrix marks the inputs that output bit o depends on.
  function automatic logic [OUT_BITS-1:0][IN_BITS-1:0] tap_matrix();
    logic [OUT_BITS-1:0][IN_BITS-1:0] matrix;
    logic [FP_BITS-1:0] column;
    matrix = '0;
    for (int in_index = 0; in_index < IN_BITS; in_index++) begin
      if (SEED_TERMS) begin
        column = crc(KEY_BITS'(0), FP_BITS'(1) << in_index, POLY, WIDTH);
      end else begin
        column = crc(KEY_BITS'(1) << in_index, FP_BITS'(0), POLY, WIDTH);
      end
      for (int out_index = 0; out_index < OUT_BITS; out_index++) begin
        matrix[out_index][in_index] = column[out_index];
      end
    end
    return matrix;
  endfunction

  localparam logic [OUT_BITS-1:0][IN_BITS-1:0] TAPS = tap_matrix();

  always_comb begin
    for (int out_index = 0; out_index < OUT_BITS; out_index++) begin
      terms[out_index] = ^(data & TAPS[out_index]);
    end
  end

endmodule
