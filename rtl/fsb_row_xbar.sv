// Row crossbar and mid-band registers of one sketch row. Lane updates, tokens
// and maintenance requests are decoded to per-bank hits and registered once on
// their way to the banks. On the way back, credit and token pulses are
// registered, and the banks' popped results and drained words are ORed onto
// the row's lane and drain buses.
module fsb_row_xbar
  import fsb_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,

  input  logic [LANES-1:0]                                in_lane_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0]                 in_bank,
  input  logic [LANES-1:0][ADDR_BITS-1:0]                 in_addr,
  input  logic [LANES-1:0][PINC_BITS-1:0]                 in_pinc,
  input  logic [LANES-1:0][BINC_BITS-1:0]                 in_binc,
  input  logic [BANKS_PER_ROW-1:0]                        in_token,

  input  logic                                            mnt_valid,
  input  logic                                            mnt_kind,
  input  logic [BANKS_PER_ROW-1:0]                        mnt_bank_mask,
  input  logic [ADDR_BITS-1:0]                            mnt_addr,

  input  logic [BANKS_PER_ROW-1:0]                        pop_lane0,
  input  logic [BANKS_PER_ROW-1:0]                        pop_lane1,

  output logic [BANKS_PER_ROW-1:0][LANES-1:0]             bank_lane_hit,
  output logic [BANKS_PER_ROW-1:0]                        bank_token_hit,
  output logic [LANES-1:0][ADDR_BITS-1:0]                 bank_lane_addr,
  output logic [LANES-1:0][PINC_BITS-1:0]                 bank_lane_pinc,
  output logic [LANES-1:0][BINC_BITS-1:0]                 bank_lane_binc,
  output logic [BANKS_PER_ROW-1:0]                        bank_mnt_hit,
  output logic                                            bank_mnt_kind,
  output logic [ADDR_BITS-1:0]                            bank_mnt_addr,

  input  logic [BANKS_PER_ROW-1:0]                        bank_credit,
  input  logic [BANKS_PER_ROW-1:0]                        bank_token_retired,
  input  logic [BANKS_PER_ROW-1:0][LANES-1:0][WORD_BITS-1:0] bank_lane_word,
  input  logic [BANKS_PER_ROW-1:0]                        bank_drain_valid,
  input  logic [BANKS_PER_ROW-1:0][WORD_BITS-1:0]         bank_drain_word,

  output logic [BANKS_PER_ROW-1:0]                        credit,
  output logic [BANKS_PER_ROW-1:0]                        token_retired,
  output logic [LANES-1:0][WORD_BITS-1:0]                 lane_result,
  output logic [STREAM_BITS-1:0]                          drain_data
);

  localparam int POSITIONS = STREAM_BITS / WORD_BITS;
  localparam int GROUPS = BANKS_PER_ROW / POSITIONS;

  logic [BANKS_PER_ROW-1:0][LANES-1:0] lane_hit;
  logic [LANES-1:0]                    lane_popped;
  logic [LANES-1:0]                    lane_popped_last;
  logic                                drained;
  logic                                drained_last;

  // bank decode
  always_comb begin
    for (int b = 0; b < BANKS_PER_ROW; b++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_hit[b][l] = in_lane_valid[l] & (in_bank[l] == BANK_BITS'(b));
      end
    end
  end

  // downstream control
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_lane_hit <= '0;
      bank_token_hit <= '0;
      bank_mnt_hit <= '0;
    end else begin
      bank_lane_hit <= lane_hit;
      bank_token_hit <= in_token;
      bank_mnt_hit <= {BANKS_PER_ROW{mnt_valid}} & mnt_bank_mask;
    end
  end

  // downstream lane payload
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 lane_clk;
    logic [ADDR_BITS-1:0] addr;
    logic [PINC_BITS-1:0] pinc;
    logic [BINC_BITS-1:0] binc;

    fsb_clock_gate u_gate (
      .clk(clk),
      .enable(in_lane_valid[l]),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      addr <= in_addr[l];
      pinc <= in_pinc[l];
      binc <= in_binc[l];
    end

    assign bank_lane_addr[l] = addr;
    assign bank_lane_pinc[l] = pinc;
    assign bank_lane_binc[l] = binc;
  end

  // downstream maintenance payload
  logic mnt_clk;

  fsb_clock_gate u_mnt_gate (
    .clk(clk),
    .enable(mnt_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(mnt_clk)
  );

  always_ff @(posedge mnt_clk) begin
    bank_mnt_kind <= mnt_kind;
    bank_mnt_addr <= mnt_addr;
  end

  // upstream pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      token_retired <= '0;
      lane_popped_last <= '0;
      drained_last <= 1'b0;
    end else begin
      credit <= bank_credit;
      token_retired <= bank_token_retired;
      lane_popped_last <= lane_popped;
      drained_last <= drained;
    end
  end

  // The bus registers load only in a cycle with a pop or drain and in the
  // cycle after it. The OR of the banks is zero otherwise, so the outputs
  // match those of ungated registers and return to zero after each result.
  assign lane_popped[0] = |pop_lane0;
  assign lane_popped[1] = |pop_lane1;
  assign drained = |bank_drain_valid;

  // lane result buses
  for (genvar l = 0; l < LANES; l++) begin : g_result
    logic                 result_clk;
    logic [WORD_BITS-1:0] result_or;
    logic [WORD_BITS-1:0] result;

    always_comb begin
      result_or = '0;
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        result_or = result_or | bank_lane_word[b][l];
      end
    end

    fsb_clock_gate u_gate (
      .clk(clk),
      .enable(lane_popped[l] | lane_popped_last[l]),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= result_or;
    end

    assign lane_result[l] = result;
  end

  // drain bus, bucket position j from bank j or j + POSITIONS
  logic [STREAM_BITS-1:0] drain_or;
  logic                   drain_clk;

  always_comb begin
    drain_or = '0;
    for (int j = 0; j < POSITIONS; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        drain_or[j*WORD_BITS +: WORD_BITS] = drain_or[j*WORD_BITS +: WORD_BITS]
                                           | bank_drain_word[g*POSITIONS + j];
      end
    end
  end

  fsb_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drained | drained_last),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_or;
  end

endmodule
