// West column of Jhelum-FSB: ingress, hashing, combiner, beat buffer and dispatch. A beat taken at edge a is
// in E0 at a, E1 at a+1 and E2 at a+2, is written into the beat buffer at a+3 and leaves the dispatch
// registers at a+4 at the earliest. The hash stages never stall, so the buffer absorbs every beat that is
// still in flight when the registered ready falls.
module fsb_front
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // descriptor link
  input  logic                                      desc_valid,
  input  logic                                      desc_ready,
  input  logic [LANES-1:0]                          desc_lane_valid,
  input  logic [KEY_BITS-1:0]                       desc_key0,
  input  logic [KEY_BITS-1:0]                       desc_key1,
  input  logic [LEN_BITS-1:0]                       desc_len0,
  input  logic [LEN_BITS-1:0]                       desc_len1,
  input  logic                                      desc_close,
  input  logic [31:0]                               desc_block_id,
  output logic                                      ready_q,

  // configuration crossing
  input  logic                                      cfg_strobe,
  input  logic [CFG_BITS-1:0]                       cfg_data,

  // returns
  input  logic [ROWS-1:0][BANKS_PER_ROW-1:0]        credit,
  input  logic                                      beat_popped,
  input  logic                                      drain_done,
  input  logic                                      init_done,

  // to the rows
  output logic [ROWS-1:0][LANES-1:0]                row_lane_valid,
  output logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] row_bank,
  output logic [ROWS-1:0][LANES-1:0][ADDR_BITS-1:0] row_addr,
  output logic [ROWS-1:0][LANES-1:0][PINC_BITS-1:0] row_pinc,
  output logic [ROWS-1:0][LANES-1:0][BINC_BITS-1:0] row_binc,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]        row_token,

  // record to the merger
  output logic                                      rec_valid,
  output logic [LANES-1:0]                          rec_lane_valid,
  output logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] rec_bank,
  output logic [ROWS-1:0]                           rec_combined,
  output logic [LANES-1:0][FP_BITS-1:0]             rec_fp,
  output logic                                      rec_set,

  // flip event
  output logic                                      flip_valid,
  output logic                                      flip_copy,
  output logic [31:0]                               flip_block_id,
  output logic [31:0]                               flip_desc_count,

  // configuration load
  output logic                                      cfg_load_valid,
  output logic                                      cfg_load_copy,
  output logic [CFG_BITS-1:0]                       cfg_load_data
);

  localparam int STAGES_AHEAD = 3;
  localparam int BUFFER_DEPTH = STAGES_AHEAD + 3;

  localparam int FLIGHT_BITS = $clog2(STAGES_AHEAD + 1);
  localparam int ENTRY_BITS = 1 + 32 + LANES + LANES * FP_BITS + ROWS * LANES + ROWS
                             + ROWS * LANES * (BANK_BITS + SLOT_BITS) + 2 * ROWS * BANKS_PER_ROW
                             + LANES * LEN_BITS + BINC_BITS;

  // E0
  logic ingress_valid;
  logic [LANES-1:0] ingress_lane_valid;
  logic ingress_close;
  logic [LANES-1:0][KEY_BITS-1:0] ingress_key;
  logic [LANES-1:0][LEN_BITS-1:0] ingress_length;
  logic [31:0] ingress_block_id;

  // E1 and E2
  logic terms_valid;
  logic [LANES-1:0] terms_lane_valid;
  logic terms_close;
  logic hash_valid;
  logic [LANES-1:0] hash_lane_valid;
  logic hash_close;
  logic [LANES-1:0][ROWS-1:0][BUCKET_BITS-1:0] hash_bucket;
  logic [LANES-1:0][FP_BITS-1:0] hash_fingerprint;
  logic [LANES-1:0][LEN_BITS-1:0] hash_length;
  logic [BINC_BITS-1:0] hash_length_sum;
  logic [31:0] hash_block_id;

  // configuration
  logic [CFG_BITS-1:0] pending_cfg;
  logic [CFG_BITS-1:0] hash_cfg;
  logic [ROWS-1:0][BUCKET_BITS-1:0] hash_seed_bucket;
  logic [FP_BITS-1:0] hash_seed_fingerprint;

  // combined beat
  logic keep;
  logic [ROWS-1:0][LANES-1:0] beat_row_lane_valid;
  logic [ROWS-1:0] beat_combined;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] beat_bank;
  logic [ROWS-1:0][LANES-1:0][SLOT_BITS-1:0] beat_slot;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] beat_need_one;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] beat_need_two;

  // buffer head
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [FLIGHT_BITS-1:0] in_flight;
  logic head_valid;
  logic head_marker;
  logic [31:0] head_block_id;
  logic [LANES-1:0] head_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0] head_fingerprint;
  logic [ROWS-1:0][LANES-1:0] head_row_lane_valid;
  logic [ROWS-1:0] head_combined;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] head_bank;
  logic [ROWS-1:0][LANES-1:0][SLOT_BITS-1:0] head_slot;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] head_need_one;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] head_need_two;
  logic [LANES-1:0][LEN_BITS-1:0] head_length;
  logic [BINC_BITS-1:0] head_length_sum;
  logic fire;
  logic marker_dispatched;

  fsb_ingress u_ingress (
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
    .valid(ingress_valid),
    .lane_valid(ingress_lane_valid),
    .close(ingress_close),
    .key(ingress_key),
    .length(ingress_length),
    .block_id(ingress_block_id)
  );

  fsb_hash_stages u_hash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ingress_valid),
    .in_lane_valid(ingress_lane_valid),
    .in_close(ingress_close),
    .in_key(ingress_key),
    .in_length(ingress_length),
    .in_block_id(ingress_block_id),
    .seed_bucket(hash_seed_bucket),
    .seed_fingerprint(hash_seed_fingerprint),
    .terms_valid(terms_valid),
    .terms_lane_valid(terms_lane_valid),
    .terms_close(terms_close),
    .hash_valid(hash_valid),
    .hash_lane_valid(hash_lane_valid),
    .hash_close(hash_close),
    .bucket(hash_bucket),
    .fingerprint(hash_fingerprint),
    .length(hash_length),
    .length_sum(hash_length_sum),
    .block_id(hash_block_id)
  );

  fsb_hash_config #(
    .MARKER_SLOTS(BUFFER_DEPTH + 1)
  ) u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_strobe(cfg_strobe),
    .cfg_data(cfg_data),
    .init_done(init_done),
    .marker_hashed(terms_valid && terms_close),
    .marker_dispatched(marker_dispatched),
    .pending_cfg(pending_cfg),
    .hash_cfg(hash_cfg),
    .hash_seed_bucket(hash_seed_bucket),
    .hash_seed_fingerprint(hash_seed_fingerprint)
  );

  fsb_combiner u_combiner (
    .valid(hash_valid),
    .lane_valid(hash_lane_valid),
    .close(hash_close),
    .bucket(hash_bucket),
    .keep(keep),
    .row_lane_valid(beat_row_lane_valid),
    .row_combined(beat_combined),
    .row_bank(beat_bank),
    .row_slot(beat_slot),
    .need_one(beat_need_one),
    .need_two(beat_need_two)
  );

  // beats that will still reach the buffer
  assign in_flight = FLIGHT_BITS'(ingress_valid && (|ingress_lane_valid || ingress_close))
                   + FLIGHT_BITS'(terms_valid && (|terms_lane_valid || terms_close))
                   + FLIGHT_BITS'(keep);

  assign write_entry = {hash_close, hash_block_id, hash_lane_valid, hash_fingerprint, beat_row_lane_valid, beat_combined,
                        beat_bank, beat_slot, beat_need_one, beat_need_two, hash_length, hash_length_sum};

  fsb_beat_buffer #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(BUFFER_DEPTH),
    .FLIGHT_BITS(FLIGHT_BITS)
  ) u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .open(init_done),
    .in_flight(in_flight),
    .write(keep),
    .write_data(write_entry),
    .read(fire),
    .head_valid(head_valid),
    .head_data(head_entry),
    .ready_q(ready_q)
  );

  assign {head_marker, head_block_id, head_lane_valid, head_fingerprint, head_row_lane_valid, head_combined,
          head_bank, head_slot, head_need_one, head_need_two, head_length, head_length_sum} = head_entry;

  fsb_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_block_id(head_block_id),
    .head_lane_valid(head_lane_valid),
    .head_fingerprint(head_fingerprint),
    .head_row_lane_valid(head_row_lane_valid),
    .head_combined(head_combined),
    .head_bank(head_bank),
    .head_slot(head_slot),
    .head_need_one(head_need_one),
    .head_need_two(head_need_two),
    .head_length(head_length),
    .head_length_sum(head_length_sum),
    .fire(fire),
    .marker_dispatched(marker_dispatched),
    .credit(credit),
    .beat_popped(beat_popped),
    .drain_done(drain_done),
    .init_done(init_done),
    .pending_cfg(pending_cfg),
    .hash_cfg(hash_cfg),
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

endmodule
