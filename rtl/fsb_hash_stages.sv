// Hash stages E1 and E2 for both lanes. E1 registers the key terms, the CRCs of each key with a zero
// seed, from fixed XOR networks. E2 XORs in the seed terms of the hash configuration H, which gives the
// seeded CRCs, since a CRC without final inversion is linear in key and seed. Only the bucket bits of the
// row CRCs are kept, beside the whole fingerprint.
module fsb_hash_stages
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  // from E0
  input  logic                                       in_valid,
  input  logic [LANES-1:0]                           in_lane_valid,
  input  logic                                       in_close,
  input  logic [LANES-1:0][KEY_BITS-1:0]             in_key,
  input  logic [LANES-1:0][LEN_BITS-1:0]             in_length,
  input  logic [31:0]                                in_block_id,

  // seed terms of H
  input  logic [ROWS-1:0][BUCKET_BITS-1:0]           seed_bucket,
  input  logic [FP_BITS-1:0]                         seed_fingerprint,

  // E1 qualifiers
  output logic                                       terms_valid,
  output logic [LANES-1:0]                           terms_lane_valid,
  output logic                                       terms_close,

  // E2
  output logic                                       hash_valid,
  output logic [LANES-1:0]                           hash_lane_valid,
  output logic                                       hash_close,
  output logic [LANES-1:0][ROWS-1:0][BUCKET_BITS-1:0] bucket,
  output logic [LANES-1:0][FP_BITS-1:0]              fingerprint,
  output logic [LANES-1:0][LEN_BITS-1:0]             length,
  output logic [BINC_BITS-1:0]                       length_sum,
  output logic [31:0]                                block_id
);

  logic terms_clk;
  logic hash_clk;
  logic [LANES-1:0][ROWS-1:0][BUCKET_BITS-1:0] key_bucket;
  logic [LANES-1:0][FP_BITS-1:0] key_fingerprint;
  logic [LANES-1:0][ROWS-1:0][BUCKET_BITS-1:0] terms_bucket;
  logic [LANES-1:0][FP_BITS-1:0] terms_fingerprint;
  logic [LANES-1:0][LEN_BITS-1:0] terms_length;
  logic [BINC_BITS-1:0] terms_length_sum;
  logic [31:0] terms_block_id;

  // key terms
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      fsb_crc_terms #(
        .WIDTH(CRC_BITS),
        .POLY(FP_BITS'(ROW_POLYS[row])),
        .OUT_BITS(BUCKET_BITS)
      ) u_bucket_terms (
        .data(in_key[lane]),
        .terms(key_bucket[lane][row])
      );
    end

    fsb_crc_terms #(
      .WIDTH(FP_BITS),
      .POLY(FP_POLY)
    ) u_fingerprint_terms (
      .data(in_key[lane]),
      .terms(key_fingerprint[lane])
    );
  end

  // stage clock gates
  fsb_clock_gate u_terms_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(terms_clk)
  );

  fsb_clock_gate u_hash_gate (
    .clk(clk),
    .enable(terms_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  // qualifiers
  always_ff @(posedge clk) begin
    if (rst) begin
      terms_valid <= 1'b0;
      terms_lane_valid <= '0;
      terms_close <= 1'b0;
      hash_valid <= 1'b0;
      hash_lane_valid <= '0;
      hash_close <= 1'b0;
    end else begin
      terms_valid <= in_valid;
      terms_lane_valid <= in_lane_valid;
      terms_close <= in_close;
      hash_valid <= terms_valid;
      hash_lane_valid <= terms_lane_valid;
      hash_close <= terms_close;
    end
  end

  // E1 payload
  always_ff @(posedge terms_clk) begin
    terms_bucket <= key_bucket;
    terms_fingerprint <= key_fingerprint;
    terms_length <= in_length;

    // The length of a combined row is summed here, off the combiner's path.
    terms_length_sum <= BINC_BITS'(in_length[0]) + BINC_BITS'(in_length[1]);
    terms_block_id <= in_block_id;
  end

  // E2 payload
  always_ff @(posedge hash_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        bucket[lane][row] <= terms_bucket[lane][row] ^ seed_bucket[row];
      end
      fingerprint[lane] <= terms_fingerprint[lane] ^ seed_fingerprint;
    end
    length <= terms_length;
    length_sum <= terms_length_sum;
    block_id <= terms_block_id;
  end

endmodule
