// Jhelum-FSB time-bucketed flow sketch builder
module jhelum_fsb
  import fsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [1:0]            desc_lane_valid,
  input  logic [127:0]          desc_key0,
  input  logic [127:0]          desc_key1,
  input  logic [13:0]           desc_len0,
  input  logic [13:0]           desc_len1,
  input  logic                  desc_close,
  input  logic [31:0]           desc_block_id,

  output logic                  sk_tvalid,
  input  logic                  sk_tready,
  output logic [255:0]          sk_tdata,
  output logic                  sk_tlast,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  localparam int RECORD_BITS = LANES + ROWS * LANES * BANK_BITS + ROWS + LANES * FP_BITS + 1;
  localparam int FLIP_BITS = 1 + 32 + 32;
  localparam int CFG_LOAD_BITS = 1 + CFG_BITS;

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic rst;
  logic prst;

  fsb_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .synced_n(core_reset_n)
  );

  fsb_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .synced_n(apb_reset_n)
  );

  assign rst = ~core_reset_n;
  assign prst = ~apb_reset_n;

  // front to rows
  logic                                      front_ready;
  logic [ROWS-1:0][LANES-1:0]                row_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] row_bank;
  logic [ROWS-1:0][LANES-1:0][ADDR_BITS-1:0] row_addr;
  logic [ROWS-1:0][LANES-1:0][PINC_BITS-1:0] row_pinc;
  logic [ROWS-1:0][LANES-1:0][BINC_BITS-1:0] row_binc;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        row_token;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        row_credit;

  // front to east column, before and after transport
  logic                                      rec_valid;
  logic [LANES-1:0]                          rec_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] rec_bank;
  logic [ROWS-1:0]                           rec_combined;
  logic [LANES-1:0][FP_BITS-1:0]             rec_fp;
  logic                                      rec_set;
  logic                                      east_rec_valid;
  logic [LANES-1:0]                          east_rec_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] east_rec_bank;
  logic [ROWS-1:0]                           east_rec_combined;
  logic [LANES-1:0][FP_BITS-1:0]             east_rec_fp;
  logic                                      east_rec_set;

  logic                                      flip_valid;
  logic                                      flip_copy;
  logic [31:0]                               flip_block_id;
  logic [31:0]                               flip_desc_count;
  logic                                      east_flip_valid;
  logic                                      east_flip_copy;
  logic [31:0]                               east_flip_block_id;
  logic [31:0]                               east_flip_desc_count;

  logic                                      cfg_load_valid;
  logic                                      cfg_load_copy;
  logic [CFG_BITS-1:0]                       cfg_load_data;
  logic                                      east_cfg_load_valid;
  logic                                      east_cfg_load_copy;
  logic [CFG_BITS-1:0]                       east_cfg_load_data;

  // east column to front, before and after transport
  logic                                      beat_popped;
  logic                                      drain_done;
  logic                                      init_done;
  logic                                      west_beat_popped;
  logic                                      west_drain_done;
  logic                                      west_init_done;

  // rows to east column
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        result_pulse;
  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0] lane_result;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        pop_lane0;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        pop_lane1;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        token_retired;
  logic [ROWS-1:0][STREAM_BITS-1:0]          drain_data;

  // maintenance bus
  logic [ROWS-1:0]                           mnt_valid;
  logic                                      mnt_kind;
  logic [BANKS_PER_ROW-1:0]                  mnt_bank_mask;
  logic [ADDR_BITS-1:0]                      mnt_addr;

  // merger, join and tracker
  logic                                      beat_valid;
  logic [LANES-1:0]                          beat_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]             beat_fp;
  logic                                      beat_set;
  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0] beat_result;
  logic [1:0]                                set_pending;
  logic                                      est_valid;
  logic [LANES-1:0]                          est_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]             est_fp;
  logic                                      est_set;
  logic [LANES-1:0][PKT_BITS-1:0]            est_packets;
  logic [LANES-1:0][BYTE_BITS-1:0]           est_bytes;
  logic [1:0][BYTE_BITS-1:0]                 threshold;
  logic [1:0]                                set_busy;
  logic                                      hh_read_set;
  logic [1:0]                                hh_read_pair;
  logic [STREAM_BITS-1:0]                    hh_read_data;
  logic                                      hh_clear;
  logic                                      hh_clear_set;

  // drain status and stream
  logic                                      stream_busy;
  logic [31:0]                               blocks_closed;
  logic                                      drain_tvalid;

  // configuration crossing
  logic                                      cfg_strobe;
  logic [CFG_BITS-1:0]                       cfg_data;
  logic [CFG_BITS-1:0]                       config_regs;
  logic                                      status_init_done;
  logic                                      status_stream_busy;
  logic [31:0]                               status_blocks_closed;
  logic                                      apb_ready_q;

  // ingress, hashing and dispatch
  fsb_front u_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_lane_valid(desc_lane_valid),
    .desc_key0(desc_key0),
    .desc_key1(desc_key1),
    .desc_len0(desc_len0),
    .desc_len1(desc_len1),
    .desc_close(desc_close),
    .desc_block_id(desc_block_id),
    .ready_q(front_ready),
    .cfg_strobe(cfg_strobe),
    .cfg_data(cfg_data),
    .credit(row_credit),
    .beat_popped(west_beat_popped),
    .drain_done(west_drain_done),
    .init_done(west_init_done),
    .row_lane_valid(row_lane_valid),
    .row_bank(row_bank),
    .row_addr(row_addr),
    .row_pinc(row_pinc),
    .row_binc(row_binc),
    .row_token(row_token),
    .rec_valid(rec_valid),
    .rec_lane_valid(rec_lane_valid),
    .rec_bank(rec_bank),
    .rec_combined(rec_combined),
    .rec_fp(rec_fp),
    .rec_set(rec_set),
    .flip_valid(flip_valid),
    .flip_copy(flip_copy),
    .flip_block_id(flip_block_id),
    .flip_desc_count(flip_desc_count),
    .cfg_load_valid(cfg_load_valid),
    .cfg_load_copy(cfg_load_copy),
    .cfg_load_data(cfg_load_data)
  );

  assign desc_ready = front_ready & core_reset_n;

  // row bands
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    fsb_row u_row (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_lane_valid(row_lane_valid[row]),
      .in_bank(row_bank[row]),
      .in_addr(row_addr[row]),
      .in_pinc(row_pinc[row]),
      .in_binc(row_binc[row]),
      .in_token(row_token[row]),
      .credit(row_credit[row]),
      .mnt_valid(mnt_valid[row]),
      .mnt_kind(mnt_kind),
      .mnt_bank_mask(mnt_bank_mask),
      .mnt_addr(mnt_addr),
      .drain_data(drain_data[row]),
      .token_retired(token_retired[row]),
      .result_pulse(result_pulse[row]),
      .pop_lane0(pop_lane0[row]),
      .pop_lane1(pop_lane1[row]),
      .lane_result(lane_result[row])
    );
  end

  // transports across the core
  fsb_delay #(
    .WIDTH(1),
    .STAGES(2),
    .RESET(1'b1)
  ) u_record_valid_delay (
    .clk(clk),
    .rst(rst),
    .in(rec_valid),
    .out(east_rec_valid)
  );

  fsb_delay #(
    .WIDTH(RECORD_BITS),
    .STAGES(2),
    .RESET(1'b0)
  ) u_record_delay (
    .clk(clk),
    .rst(rst),
    .in({rec_lane_valid, rec_bank, rec_combined, rec_fp, rec_set}),
    .out({east_rec_lane_valid, east_rec_bank, east_rec_combined, east_rec_fp, east_rec_set})
  );

  fsb_delay #(
    .WIDTH(1),
    .STAGES(2),
    .RESET(1'b1)
  ) u_flip_valid_delay (
    .clk(clk),
    .rst(rst),
    .in(flip_valid),
    .out(east_flip_valid)
  );

  fsb_delay #(
    .WIDTH(FLIP_BITS),
    .STAGES(2),
    .RESET(1'b0)
  ) u_flip_delay (
    .clk(clk),
    .rst(rst),
    .in({flip_copy, flip_block_id, flip_desc_count}),
    .out({east_flip_copy, east_flip_block_id, east_flip_desc_count})
  );

  fsb_delay #(
    .WIDTH(1),
    .STAGES(2),
    .RESET(1'b1)
  ) u_cfg_load_valid_delay (
    .clk(clk),
    .rst(rst),
    .in(cfg_load_valid),
    .out(east_cfg_load_valid)
  );

  fsb_delay #(
    .WIDTH(CFG_LOAD_BITS),
    .STAGES(2),
    .RESET(1'b0)
  ) u_cfg_load_delay (
    .clk(clk),
    .rst(rst),
    .in({cfg_load_copy, cfg_load_data}),
    .out({east_cfg_load_copy, east_cfg_load_data})
  );

  fsb_delay #(
    .WIDTH(3),
    .STAGES(2),
    .RESET(1'b1)
  ) u_return_delay (
    .clk(clk),
    .rst(rst),
    .in({beat_popped, drain_done, init_done}),
    .out({west_beat_popped, west_drain_done, west_init_done})
  );

  // east column
  fsb_merger u_merger (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_valid(east_rec_valid),
    .rec_lane_valid(east_rec_lane_valid),
    .rec_bank(east_rec_bank),
    .rec_combined(east_rec_combined),
    .rec_fp(east_rec_fp),
    .rec_set(east_rec_set),
    .result_pulse(result_pulse),
    .lane_result(lane_result),
    .pop_lane0(pop_lane0),
    .pop_lane1(pop_lane1),
    .beat_popped(beat_popped),
    .beat_valid(beat_valid),
    .beat_lane_valid(beat_lane_valid),
    .beat_fp(beat_fp),
    .beat_set(beat_set),
    .beat_result(beat_result),
    .set_pending(set_pending)
  );

  fsb_estimate_join u_join (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_lane_valid(beat_lane_valid),
    .beat_fp(beat_fp),
    .beat_set(beat_set),
    .beat_result(beat_result),
    .est_valid(est_valid),
    .est_lane_valid(est_lane_valid),
    .est_fp(est_fp),
    .est_set(est_set),
    .est_packets(est_packets),
    .est_bytes(est_bytes)
  );

  fsb_hh_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .est_valid(est_valid),
    .est_lane_valid(est_lane_valid),
    .est_fp(est_fp),
    .est_set(est_set),
    .est_packets(est_packets),
    .est_bytes(est_bytes),
    .threshold(threshold),
    .set_pending(set_pending),
    .set_busy(set_busy),
    .hh_read_set(hh_read_set),
    .hh_read_pair(hh_read_pair),
    .hh_read_data(hh_read_data),
    .hh_clear(hh_clear),
    .hh_clear_set(hh_clear_set)
  );

  // The tracker registers its read data, so it arrives two edges after hh_read_pair.
  fsb_drain #(
    .HH_READ_LATENCY(2)
  ) u_drain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_load_valid(east_cfg_load_valid),
    .cfg_load_copy(east_cfg_load_copy),
    .cfg_load_data(east_cfg_load_data),
    .flip_valid(east_flip_valid),
    .flip_copy(east_flip_copy),
    .flip_block_id(east_flip_block_id),
    .flip_desc_count(east_flip_desc_count),
    .mnt_valid(mnt_valid),
    .mnt_kind(mnt_kind),
    .mnt_bank_mask(mnt_bank_mask),
    .mnt_addr(mnt_addr),
    .token_retired(token_retired),
    .drain_data(drain_data),
    .hh_read_set(hh_read_set),
    .hh_read_pair(hh_read_pair),
    .hh_read_data(hh_read_data),
    .set_busy(set_busy),
    .hh_clear(hh_clear),
    .hh_clear_set(hh_clear_set),
    .threshold(threshold),
    .init_done(init_done),
    .drain_done(drain_done),
    .stream_busy(stream_busy),
    .blocks_closed(blocks_closed),
    .sk_tvalid(drain_tvalid),
    .sk_tdata(sk_tdata),
    .sk_tlast(sk_tlast),
    .sk_tready(sk_tready)
  );

  assign sk_tvalid = drain_tvalid & core_reset_n;

  // APB registers and the crossing
  fsb_apb_regs u_apb (
    .clk(pclk),
    .rst(prst),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_ready_q),
    .pslverr(apb_pslverr),
    .config_regs(config_regs),
    .status_init_done(status_init_done),
    .status_stream_busy(status_stream_busy),
    .status_blocks_closed(status_blocks_closed)
  );

  assign apb_pready = apb_ready_q & apb_reset_n;

  fsb_config_cdc u_cdc (
    .apb_clk(pclk),
    .apb_rst(prst),
    .config_regs(config_regs),
    .status_init_done(status_init_done),
    .status_stream_busy(status_stream_busy),
    .status_blocks_closed(status_blocks_closed),
    .clk(clk),
    .rst(rst),
    .cfg_strobe(cfg_strobe),
    .cfg_data(cfg_data),
    .init_done(init_done),
    .stream_busy(stream_busy),
    .blocks_closed(blocks_closed)
  );

  // The scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
