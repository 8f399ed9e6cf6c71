// Descriptor input registers at the west edge (E0)
module fsb_ingress
  import fsb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           desc_valid,
  input  logic                           desc_ready,
  input  logic [LANES-1:0]               desc_lane_valid,
  input  logic [KEY_BITS-1:0]            desc_key0,
  input  logic [KEY_BITS-1:0]            desc_key1,
  input  logic [LEN_BITS-1:0]            desc_len0,
  input  logic [LEN_BITS-1:0]            desc_len1,
  input  logic                           desc_close,
  input  logic [31:0]                    desc_block_id,
  output logic                           valid,
  output logic [LANES-1:0]               lane_valid,
  output logic                           close,
  output logic [LANES-1:0][KEY_BITS-1:0] key,
  output logic [LANES-1:0][LEN_BITS-1:0] length,
  output logic [31:0]                    block_id
);

  logic accept;
  logic payload_clk;

  assign accept = desc_valid & desc_ready;

  fsb_clock_gate u_payload_gate (
    .clk(clk),
    .enable(accept),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  // beat qualifiers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      lane_valid <= '0;
      close <= 1'b0;
    end else begin
      valid <= accept;
      lane_valid <= desc_lane_valid;
      close <= desc_close;
    end
  end

  // descriptor payload
  always_ff @(posedge payload_clk) begin
    key[0] <= desc_key0;
    key[1] <= desc_key1;
    length[0] <= desc_len0;
    length[1] <= desc_len1;
    block_id <= desc_block_id;
  end

endmodule
