// Per-row lane combining and the bank entries that a beat will write
module fsb_combiner
  import fsb_pkg::*;
  import fsb_hash_pkg::*;
(
  input  logic                                          valid,
  input  logic [LANES-1:0]                              lane_valid,
  input  logic                                          close,
  input  logic [LANES-1:0][ROWS-1:0][BUCKET_BITS-1:0]   bucket,
  output logic                                          keep,
  output logic [ROWS-1:0][LANES-1:0]                    row_lane_valid,
  output logic [ROWS-1:0]                               row_combined,
  output logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]     row_bank,
  output logic [ROWS-1:0][LANES-1:0][SLOT_BITS-1:0]     row_slot,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]            need_one,
  output logic [ROWS-1:0][BANKS_PER_ROW-1:0]            need_two
);

  logic [ROWS-1:0][LANES-1:0][BANKS_PER_ROW-1:0] lane_hit;

  assign keep = valid && (|lane_valid || close);

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_combined[row] = &lane_valid && bucket[0][row] == bucket[1][row];
      row_lane_valid[row][0] = lane_valid[0];
      row_lane_valid[row][1] = lane_valid[1] && !row_combined[row];

      for (int lane = 0; lane < LANES; lane++) begin
        row_bank[row][lane] = bucket[lane][row][BANK_BITS-1:0];
        row_slot[row][lane] = bucket[lane][row][BUCKET_BITS-1:BANK_BITS];
        lane_hit[row][lane] = '0;
        lane_hit[row][lane][row_bank[row][lane]] = row_lane_valid[row][lane];
      end

      // A marker adds a token-only entry to every bank that gets no update.
      need_two[row] = lane_hit[row][0] & lane_hit[row][1];
      need_one[row] = (lane_hit[row][0] | lane_hit[row][1] | {BANKS_PER_ROW{close}}) & ~need_two[row];
    end
  end

endmodule
