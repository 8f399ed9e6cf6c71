// Pending configuration P and hash configuration H, each with its seed terms. P loads cfg_data at every
// cfg_strobe. H follows P during the initialization pass. Afterwards H takes P only at the edge where a
// marker leaves the hash stage, and only if no earlier marker is still between the hash stage and the
// dispatch, so H stays the configuration of the block behind the oldest waiting marker until it flips.
module fsb_hash_config
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
#(
  parameter int MARKER_SLOTS = 7
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             cfg_strobe,
  input  logic [CFG_BITS-1:0]              cfg_data,
  input  logic                             init_done,
  input  logic                             marker_hashed,
  input  logic                             marker_dispatched,
  output logic [CFG_BITS-1:0]              pending_cfg,
  output logic [CFG_BITS-1:0]              hash_cfg,
  output logic [ROWS-1:0][BUCKET_BITS-1:0] hash_seed_bucket,
  output logic [FP_BITS-1:0]               hash_seed_fingerprint
);

  localparam int COUNT_BITS = $clog2(MARKER_SLOTS + 1);

  logic [ROWS-1:0][BUCKET_BITS-1:0] strobe_seed_bucket;
  logic [FP_BITS-1:0] strobe_seed_fingerprint;
  logic [ROWS-1:0][BUCKET_BITS-1:0] reset_seed_bucket;
  logic [FP_BITS-1:0] reset_seed_fingerprint;
  logic [ROWS-1:0][BUCKET_BITS-1:0] pending_seed_bucket;
  logic [FP_BITS-1:0] pending_seed_fingerprint;
  logic [COUNT_BITS-1:0] waiting_markers;
  logic [COUNT_BITS-1:0] waiting_kept;
  logic earlier_waiting;
  logic take_pending;
  logic pending_clk;
  logic hash_clk;

  // Seed terms of cfg_data. The configuration crossing holds cfg_data for several cycles before and during
  // cfg_strobe, so the path from cfg_data through this network into P is a multicycle path.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    fsb_crc_terms #(
      .WIDTH(CRC_BITS),
      .POLY(FP_BITS'(ROW_POLYS[row])),
      .SEED_TERMS(1'b1),
      .OUT_BITS(BUCKET_BITS)
    ) u_seed_terms (
      .data(cfg_data[ROW_SEED_LSB[row] +: CRC_BITS]),
      .terms(strobe_seed_bucket[row])
    );

    assign reset_seed_bucket[row] = BUCKET_BITS'(crc(KEY_BITS'(0), FP_BITS'(RESET_CFG[ROW_SEED_LSB[row] +: CRC_BITS]),
                                                     FP_BITS'(ROW_POLYS[row]), CRC_BITS));
  end

  fsb_crc_terms #(
    .WIDTH(FP_BITS),
    .POLY(FP_POLY),
    .SEED_TERMS(1'b1)
  ) u_fingerprint_seed_terms (
    .data(cfg_data[CFG_FP_SEED_LSB +: FP_BITS]),
    .terms(strobe_seed_fingerprint)
  );

  assign reset_seed_fingerprint = crc(KEY_BITS'(0), RESET_CFG[CFG_FP_SEED_LSB +: FP_BITS], FP_POLY, FP_BITS);

  // markers in E2 and the beat buffer
  assign waiting_kept = waiting_markers + COUNT_BITS'(marker_hashed);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_markers <= '0;
    end else begin
      waiting_markers <= marker_dispatched ? waiting_kept - 1'b1 : waiting_kept;
    end
  end

  // A marker that is dispatched at this edge no longer waits.
  assign earlier_waiting = waiting_markers != COUNT_BITS'(marker_dispatched);
  assign take_pending = !init_done || (marker_hashed && !earlier_waiting);

  // P
  fsb_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cfg_strobe),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_cfg <= RESET_CFG;
      pending_seed_bucket <= reset_seed_bucket;
      pending_seed_fingerprint <= reset_seed_fingerprint;
    end else begin
      pending_cfg <= cfg_data;
      pending_seed_bucket <= strobe_seed_bucket;
      pending_seed_fingerprint <= strobe_seed_fingerprint;
    end
  end

  // H
  fsb_clock_gate u_hash_gate (
    .clk(clk),
    .enable(take_pending),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (rst) begin
      hash_cfg <= RESET_CFG;
      hash_seed_bucket <= reset_seed_bucket;
      hash_seed_fingerprint <= reset_seed_fingerprint;
    end else begin
      hash_cfg <= pending_cfg;
      hash_seed_bucket <= pending_seed_bucket;
      hash_seed_fingerprint <= pending_seed_fingerprint;
    end
  end

endmodule
