// One sketch row: the row crossbar with its mid-band registers and eight banks
module fsb_row
  import fsb_pkg::*;
#(
  parameter int QUEUE_ENTRIES = QUEUE_DEPTH,
  parameter int COMPLETION_ENTRIES = COMPLETION_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [LANES-1:0]                in_lane_valid,
  input  logic [LANES-1:0][BANK_BITS-1:0] in_bank,
  input  logic [LANES-1:0][ADDR_BITS-1:0] in_addr,
  input  logic [LANES-1:0][PINC_BITS-1:0] in_pinc,
  input  logic [LANES-1:0][BINC_BITS-1:0] in_binc,
  input  logic [BANKS_PER_ROW-1:0]        in_token,
  output logic [BANKS_PER_ROW-1:0]        credit,

  input  logic                            mnt_valid,
  input  logic                            mnt_kind,
  input  logic [BANKS_PER_ROW-1:0]        mnt_bank_mask,
  input  logic [ADDR_BITS-1:0]            mnt_addr,
  output logic [STREAM_BITS-1:0]          drain_data,
  output logic [BANKS_PER_ROW-1:0]        token_retired,

  output logic [BANKS_PER_ROW-1:0]        result_pulse,
  input  logic [BANKS_PER_ROW-1:0]        pop_lane0,
  input  logic [BANKS_PER_ROW-1:0]        pop_lane1,
  output logic [LANES-1:0][WORD_BITS-1:0] lane_result
);

  logic [BANKS_PER_ROW-1:0][LANES-1:0]            bank_lane_hit;
  logic [BANKS_PER_ROW-1:0]                       bank_token_hit;
  logic [LANES-1:0][ADDR_BITS-1:0]                bank_lane_addr;
  logic [LANES-1:0][PINC_BITS-1:0]                bank_lane_pinc;
  logic [LANES-1:0][BINC_BITS-1:0]                bank_lane_binc;
  logic [BANKS_PER_ROW-1:0]                       bank_mnt_hit;
  logic                                           bank_mnt_kind;
  logic [ADDR_BITS-1:0]                           bank_mnt_addr;
  logic [BANKS_PER_ROW-1:0]                       bank_credit;
  logic [BANKS_PER_ROW-1:0]                       bank_token_retired;
  logic [BANKS_PER_ROW-1:0][LANES-1:0][WORD_BITS-1:0] bank_lane_word;
  logic [BANKS_PER_ROW-1:0]                       bank_drain_valid;
  logic [BANKS_PER_ROW-1:0][WORD_BITS-1:0]        bank_drain_word;

  fsb_row_xbar u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_lane_valid(in_lane_valid),
    .in_bank(in_bank),
    .in_addr(in_addr),
    .in_pinc(in_pinc),
    .in_binc(in_binc),
    .in_token(in_token),
    .mnt_valid(mnt_valid),
    .mnt_kind(mnt_kind),
    .mnt_bank_mask(mnt_bank_mask),
    .mnt_addr(mnt_addr),
    .pop_lane0(pop_lane0),
    .pop_lane1(pop_lane1),
    .bank_lane_hit(bank_lane_hit),
    .bank_token_hit(bank_token_hit),
    .bank_lane_addr(bank_lane_addr),
    .bank_lane_pinc(bank_lane_pinc),
    .bank_lane_binc(bank_lane_binc),
    .bank_mnt_hit(bank_mnt_hit),
    .bank_mnt_kind(bank_mnt_kind),
    .bank_mnt_addr(bank_mnt_addr),
    .bank_credit(bank_credit),
    .bank_token_retired(bank_token_retired),
    .bank_lane_word(bank_lane_word),
    .bank_drain_valid(bank_drain_valid),
    .bank_drain_word(bank_drain_word),
    .credit(credit),
    .token_retired(token_retired),
    .lane_result(lane_result),
    .drain_data(drain_data)
  );

  for (genvar b = 0; b < BANKS_PER_ROW; b++) begin : g_bank
    fsb_bank #(
      .QUEUE_ENTRIES(QUEUE_ENTRIES),
      .COMPLETION_ENTRIES(COMPLETION_ENTRIES)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane_hit(bank_lane_hit[b]),
      .token_hit(bank_token_hit[b]),
      .lane_addr(bank_lane_addr),
      .lane_pinc(bank_lane_pinc),
      .lane_binc(bank_lane_binc),
      .mnt_hit(bank_mnt_hit[b]),
      .mnt_kind(bank_mnt_kind),
      .mnt_addr(bank_mnt_addr),
      .pop_lane0(pop_lane0[b]),
      .pop_lane1(pop_lane1[b]),
      .credit(bank_credit[b]),
      .result_pulse(result_pulse[b]),
      .token_retired(bank_token_retired[b]),
      .lane_word(bank_lane_word[b]),
      .drain_valid(bank_drain_valid[b]),
      .drain_word(bank_drain_word[b])
    );
  end

endmodule
