// Dispatch of the beat buffer's head to the three rows. A beat leaves once the initialization pass is
// done, the window toward the merger has room, every bank that it writes has a credit for each entry, and,
// for a close marker, the previous drain has ended. Credit pulses of this cycle count in the decision.
// A marker flips the active copy after itself and loads the hash configuration for the new copy.
module fsb_dispatch
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // buffer head
  input  logic                                          head_valid,
  input  logic                                          head_marker,
  input  logic [31:0]                                   head_block_id,
  input  logic [LANES-1:0]                              head_lane_valid,
  input  logic [LANES-1:0][FP_BITS-1:0]                 head_fingerprint,
  input  logic [ROWS-1:0][LANES-1:0]                    head_row_lane_valid,
  input  logic [ROWS-1:0]                               head_combined,
  input  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]     head_bank,
  input  logic [ROWS-1:0][LANES-1:0][SLOT_BITS-1:0]     head_slot,
  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]            head_need_one,
  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]            head_need_two,
  input  logic [LANES-1:0][LEN_BITS-1:0]                head_length,
  input  logic [BINC_BITS-1:0]                          head_length_sum,
  output logic                                          fire,
  output logic                                          marker_dispatched,

  // returns from the rows, the merger and the drain engine
  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]            credit,
  input  logic                                          beat_popped,
  input  logic                                          drain_done,
  input  logic                                          init_done,

  // configurations
  input  logic [CFG_BITS-1:0]                           pending_cfg,
  input  logic [CFG_BITS-1:0]                           hash_cfg,

  // to the rows
  output logic [ROWS-1:0][LANES-1:0]                    row_lane_valid,
  output logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]     row_bank,
  output logic [ROWS-1:0][LANES-1:0][ADDR_BITS-1:0]     row_addr,
  output logic [ROWS-1:0][LANES-1:0][PINC_BITS-1:0]     row_pinc,
  output logic [ROWS-1:0][LANES-1:0][BINC_BITS-1:0]     row_binc,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]            row_token,

  // record to the merger
  output logic                                          rec_valid,
  output logic [LANES-1:0]                              rec_lane_valid,
  output logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]     rec_bank,
  output logic [ROWS-1:0]                               rec_combined,
  output logic [LANES-1:0][FP_BITS-1:0]                 rec_fp,
  output logic                                          rec_set,

  // flip event
  output logic                                          flip_valid,
  output logic                                          flip_copy,
  output logic [31:0]                                   flip_block_id,
  output logic [31:0]                                   flip_desc_count,

  // configuration load
  output logic                                          cfg_load_valid,
  output logic                                          cfg_load_copy,
  output logic [CFG_BITS-1:0]                           cfg_load_data
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int WINDOW_BITS = $clog2(WINDOW + 1);

  logic [ROWS-1:0][BANKS_PER_ROW-1:0][CREDIT_BITS-1:0] credit_count;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] no_credit;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] one_credit;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] short_with_pulse;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] short_without_pulse;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] short_of_credit;
  logic [WINDOW_BITS-1:0] window_count;
  logic window_open;
  logic drain_busy;
  logic active_copy;
  logic [31:0] block_desc_count;
  logic [32:0] desc_sum;
  logic [31:0] desc_count_next;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0][CREDIT_BITS-1:0] credit_kept;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0][CREDIT_BITS-1:0] credit_spent;
  logic [WINDOW_BITS-1:0] window_kept;
  logic [WINDOW_BITS-1:0] window_spent;
  logic recorded;
  logic dispatch_clk;

  // Shortage with and without a credit pulse in this cycle, from registers only. The pulse selects.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        no_credit[row][bank] = credit_count[row][bank] == '0;
        one_credit[row][bank] = credit_count[row][bank] == CREDIT_BITS'(1);
        short_with_pulse[row][bank] = head_need_two[row][bank] && no_credit[row][bank];
        short_without_pulse[row][bank] = ((head_need_one[row][bank] || head_need_two[row][bank]) && no_credit[row][bank])
                                         || (head_need_two[row][bank] && one_credit[row][bank]);
        short_of_credit[row][bank] = credit[row][bank] ? short_with_pulse[row][bank] : short_without_pulse[row][bank];
      end
    end
  end

  assign window_open = window_count < WINDOW_BITS'(WINDOW);
  assign fire = head_valid && init_done && window_open && !(|short_of_credit) && !(head_marker && drain_busy);
  assign marker_dispatched = fire && head_marker;
  assign recorded = fire && |head_lane_valid;

  // Counters: both outcomes are formed ahead of the decision, which selects last.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        credit_kept[row][bank] = credit_count[row][bank] + CREDIT_BITS'(credit[row][bank]);
        credit_spent[row][bank] = credit_kept[row][bank] - CREDIT_BITS'({head_need_two[row][bank], head_need_one[row][bank]});
      end
    end
  end

  assign window_kept = window_count - WINDOW_BITS'(beat_popped);
  assign window_spent = window_kept + WINDOW_BITS'(|head_lane_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= {(ROWS * BANKS_PER_ROW){CREDIT_BITS'(QUEUE_DEPTH)}};
      window_count <= '0;
    end else begin
      credit_count <= fire ? credit_spent : credit_kept;
      window_count <= fire ? window_spent : window_kept;
    end
  end

  // drain and copy state
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
      active_copy <= 1'b0;
    end else begin
      if (marker_dispatched) begin
        drain_busy <= 1'b1;
        active_copy <= !active_copy;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
      end
    end
  end

  // clock of every register loaded as a beat leaves
  fsb_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(fire),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  // descriptors of the active block
  assign desc_sum = {1'b0, block_desc_count} + 33'(head_lane_valid[0]) + 33'(head_lane_valid[1]);
  assign desc_count_next = desc_sum[32] ? '1 : desc_sum[31:0];

  always_ff @(posedge dispatch_clk) begin
    if (rst) begin
      block_desc_count <= '0;
    end else begin
      block_desc_count <= head_marker ? '0 : desc_count_next;
    end
  end

  // output qualifiers
  always_ff @(posedge clk) begin
    if (rst) begin
      row_lane_valid <= '0;
      row_token <= '0;
      rec_valid <= 1'b0;
      flip_valid <= 1'b0;
      cfg_load_valid <= 1'b0;
      cfg_load_copy <= 1'b0;
    end else begin
      row_lane_valid <= fire ? head_row_lane_valid : '0;
      row_token <= {(ROWS * BANKS_PER_ROW){marker_dispatched}};
      rec_valid <= recorded;
      flip_valid <= marker_dispatched;
      cfg_load_valid <= !init_done || marker_dispatched;
      cfg_load_copy <= init_done ? !active_copy : 1'b0;
    end
  end

  // During the initialization pass H takes P at every edge, so P is the value that H holds after it.
  always_ff @(posedge clk) begin
    cfg_load_data <= init_done ? hash_cfg : pending_cfg;
  end

  // output payload
  always_ff @(posedge dispatch_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      row_binc[row][0] <= head_combined[row] ? head_length_sum : BINC_BITS'(head_length[0]);
      row_binc[row][1] <= BINC_BITS'(head_length[1]);
      for (int lane = 0; lane < LANES; lane++) begin
        row_addr[row][lane] <= {active_copy, head_slot[row][lane]};
      end
    end
    row_bank <= head_bank;
    rec_lane_valid <= head_lane_valid;
    rec_combined <= head_combined;
    rec_fp <= head_fingerprint;
    rec_set <= active_copy;
    flip_block_id <= head_block_id;
    flip_desc_count <= desc_count_next;
  end

  // Outputs that always equal another register share it.
  for (genvar row = 0; row < ROWS; row++) begin : g_increment
    assign row_pinc[row][0] = rec_combined[row] ? PINC_BITS'(2) : PINC_BITS'(1);
    assign row_pinc[row][1] = PINC_BITS'(1);
  end

  assign rec_bank = row_bank;
  assign flip_copy = rec_set;

endmodule
