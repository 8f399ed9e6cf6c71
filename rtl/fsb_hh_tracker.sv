// Heavy-hitter tracker: two sets of eight entries, one beat applied every cycle.
// Both lanes of a beat are decided against their set as it stood before the beat, so one
// cycle holds the whole decision: fingerprint matches, the byte estimate of each lane against
// every entry and against the other lane, the ranks of the updated table and the admissions.
// We keep the pairwise order of each set's entries as state and update it from the same
// comparisons, so ranking never compares two entries. Entry contents are written one edge
// after the decision, and the next beat compares against the last beat's lanes meanwhile.
module fsb_hh_tracker
  import fsb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   est_valid,
  input  logic [LANES-1:0]                       est_lane_valid,
  input  logic [LANES-1:0][FP_BITS-1:0]          est_fp,
  input  logic                                   est_set,
  input  logic [LANES-1:0][PKT_BITS-1:0]         est_packets,
  input  logic [LANES-1:0][BYTE_BITS-1:0]        est_bytes,
  input  logic [1:0][BYTE_BITS-1:0]              threshold,

  input  logic [1:0]                             set_pending,
  output logic [1:0]                             set_busy,

  input  logic                                   hh_read_set,
  input  logic [1:0]                             hh_read_pair,
  output logic [STREAM_BITS-1:0]                 hh_read_data,
  input  logic                                   hh_clear,
  input  logic                                   hh_clear_set
);

  localparam int SETS = 2;
  localparam int PAIRS = HH_ENTRIES * (HH_ENTRIES - 1) / 2;
  localparam int SLOT_WIDTH = STREAM_BITS / 2;
  localparam int FIELD_BITS = BYTE_BITS + PKT_BITS + FP_BITS + 1;

  // Order bit of entries first < second; it is set when first ranks ahead of second.
  function automatic int pair_index(int first, int second);
    return first * (2 * HH_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [SETS-1:0][HH_ENTRIES-1:0]                 entry_valid;
  logic [SETS-1:0][HH_ENTRIES-1:0][FP_BITS-1:0]    entry_fp;
  logic [SETS-1:0][HH_ENTRIES-1:0][PKT_BITS-1:0]   entry_packets;
  logic [SETS-1:0][HH_ENTRIES-1:0][BYTE_BITS-1:0]  entry_bytes;
  logic [SETS-1:0][PAIRS-1:0]                      entry_order;

  logic                                            last_valid;
  logic                                            last_set;
  logic [LANES-1:0][HH_ENTRIES-1:0]                last_write;
  logic [LANES-1:0][FP_BITS-1:0]                   last_fp;
  logic [LANES-1:0][PKT_BITS-1:0]                  last_packets;
  logic [LANES-1:0][BYTE_BITS-1:0]                 last_bytes;
  logic [HH_ENTRIES-1:0]                           recent;

  logic [SETS-1:0][LANES-1:0][HH_ENTRIES-1:0]      set_fp_hit;
  logic [SETS-1:0][LANES-1:0][HH_ENTRIES-1:0]      set_below;
  logic [SETS-1:0][LANES-1:0][HH_ENTRIES-1:0]      set_same;
  logic [SETS-1:0][LANES-1:0]                      set_admissible;

  logic [HH_ENTRIES-1:0]                           table_valid;
  logic [PAIRS-1:0]                                table_order;

  logic [LANES-1:0]                                live;
  logic [LANES-1:0][HH_ENTRIES-1:0]                stored_fp_hit;
  logic [LANES-1:0][HH_ENTRIES-1:0]                stored_below;
  logic [LANES-1:0][HH_ENTRIES-1:0]                stored_same;
  logic [LANES-1:0][LANES-1:0]                     recent_fp_hit;
  logic [LANES-1:0][LANES-1:0]                     recent_below;
  logic [LANES-1:0][LANES-1:0]                     recent_same;
  logic [LANES-1:0][HH_ENTRIES-1:0]                fp_hit;
  logic [LANES-1:0][HH_ENTRIES-1:0]                below;
  logic [LANES-1:0][HH_ENTRIES-1:0]                not_above;
  logic                                            lane0_below;
  logic                                            lane0_equal;
  logic [LANES-1:0]                                above_other;
  logic [LANES-1:0]                                admissible;

  logic [LANES-1:0][HH_ENTRIES-1:0]                match;
  logic [HH_ENTRIES-1:0]                           matched;
  logic [LANES-1:0]                                candidate;
  logic [LANES-1:0]                                first;
  logic [LANES-1:0]                                second;

  logic [PAIRS-1:0]                                updated_order;
  logic [HH_ENTRIES-1:0][HH_ENTRIES-1:0]           ahead;
  logic [HH_ENTRIES-1:0]                           rank0;
  logic [HH_ENTRIES-1:0]                           rank1;
  logic [LANES-1:0][HH_ENTRIES-1:0]                beats;
  logic [LANES-1:0][HH_ENTRIES-1:0]                admit;
  logic [LANES-1:0][HH_ENTRIES-1:0]                write;
  logic [HH_ENTRIES-1:0]                           changed;
  logic [PAIRS-1:0]                                next_order;

  // One fingerprint on both lanes is one descriptor with lane 1's estimates.
  assign live[1] = est_valid && est_lane_valid[1];
  assign live[0] = est_valid && est_lane_valid[0] && !(est_lane_valid[1] && est_fp[0] == est_fp[1]);

  // Both sets are compared and only the results are selected, so est_set drives about a
  // hundred late selects instead of some seven hundred at the start of the cycle.
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < HH_ENTRIES; entry++) begin
          set_fp_hit[set][lane][entry] = est_fp[lane] == entry_fp[set][entry];
          set_below[set][lane][entry] = est_bytes[lane] < entry_bytes[set][entry];
          set_same[set][lane][entry] = est_bytes[lane] == entry_bytes[set][entry];
        end
        set_admissible[set][lane] = est_bytes[lane] >= threshold[set];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < LANES; source++) begin
        recent_fp_hit[lane][source] = est_fp[lane] == last_fp[source];
        recent_below[lane][source] = est_bytes[lane] < last_bytes[source];
        recent_same[lane][source] = est_bytes[lane] == last_bytes[source];
      end
    end
  end

  // set addressed by the beat
  assign table_valid = entry_valid[est_set];
  assign table_order = entry_order[est_set];
  assign stored_fp_hit = set_fp_hit[est_set];
  assign stored_below = set_below[est_set];
  assign stored_same = set_same[est_set];
  assign admissible = set_admissible[est_set];

  // An entry that the last beat of this set wrote still holds its old contents.
  assign recent = (last_write[0] | last_write[1]) & {HH_ENTRIES{last_valid && last_set == est_set}};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        if (recent[entry]) begin
          fp_hit[lane][entry] = recent_fp_hit[lane][last_write[1][entry]];
          below[lane][entry] = recent_below[lane][last_write[1][entry]];
          not_above[lane][entry] = recent_below[lane][last_write[1][entry]]
                                || recent_same[lane][last_write[1][entry]];
        end else begin
          fp_hit[lane][entry] = stored_fp_hit[lane][entry];
          below[lane][entry] = stored_below[lane][entry];
          not_above[lane][entry] = stored_below[lane][entry] || stored_same[lane][entry];
        end
      end
    end
  end

  assign lane0_below = est_bytes[0] < est_bytes[1];
  assign lane0_equal = est_bytes[0] == est_bytes[1];
  assign above_other[0] = !lane0_below && !lane0_equal;
  assign above_other[1] = lane0_below;

  // matches and candidates
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = fp_hit[lane] & table_valid & {HH_ENTRIES{live[lane]}};
      candidate[lane] = live[lane] && match[lane] == '0 && admissible[lane];
    end
    matched = match[0] | match[1];
  end

  // Larger estimate first, lane 0 first on a tie.
  assign first[0] = candidate[0] && (!candidate[1] || !lane0_below);
  assign first[1] = candidate[1] && (!candidate[0] || lane0_below);
  assign second[0] = candidate[0] && candidate[1] && lane0_below;
  assign second[1] = candidate[0] && candidate[1] && !lane0_below;

  // order of the table after the matched lanes' updates
  always_comb begin
    for (int low = 0; low < HH_ENTRIES; low++) begin
      for (int high = low + 1; high < HH_ENTRIES; high++) begin
        if (matched[low] && matched[high]) begin
          updated_order[pair_index(low, high)] = match[0][low] ? lane0_below || lane0_equal : !lane0_below;
        end else if (matched[low]) begin
          updated_order[pair_index(low, high)] = table_valid[high]
                                              && (match[0][low] ? not_above[0][high] : not_above[1][high]);
        end else if (matched[high]) begin
          updated_order[pair_index(low, high)] = !table_valid[low]
                                              || !(match[0][high] ? below[0][low] : below[1][low]);
        end else begin
          updated_order[pair_index(low, high)] = table_order[pair_index(low, high)];
        end
      end
    end
  end

  always_comb begin
    ahead = '0;
    for (int low = 0; low < HH_ENTRIES; low++) begin
      for (int high = low + 1; high < HH_ENTRIES; high++) begin
        ahead[low][high] = updated_order[pair_index(low, high)];
        ahead[high][low] = !updated_order[pair_index(low, high)];
      end
    end
  end

  // Rank 0 is ahead of every other entry, rank 1 of all but one.
  always_comb begin
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      rank0[entry] = 1'b1;
      rank1[entry] = 1'b0;
      for (int other = 0; other < HH_ENTRIES; other++) begin
        if (other != entry) begin
          logic rest_behind;
          rank0[entry] = rank0[entry] & ahead[entry][other];
          rest_behind = 1'b1;
          for (int rest = 0; rest < HH_ENTRIES; rest++) begin
            if (rest != entry && rest != other) begin
              rest_behind = rest_behind & ahead[entry][rest];
            end
          end
          rank1[entry] = rank1[entry] | (ahead[other][entry] & rest_behind);
        end
      end
    end
  end

  // admissions
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        beats[lane][entry] = !table_valid[entry]
                          || (matched[entry] ? above_other[lane] : !not_above[lane][entry]);
        admit[lane][entry] = ((first[lane] && rank0[entry]) || (second[lane] && rank1[entry]))
                          && beats[lane][entry];
      end
    end
    write[0] = admit[0] | (match[0] & ~admit[1]);
    write[1] = admit[1] | (match[1] & ~admit[0]);
    changed = write[0] | write[1];
  end

  // order of the table after the beat
  always_comb begin
    for (int low = 0; low < HH_ENTRIES; low++) begin
      for (int high = low + 1; high < HH_ENTRIES; high++) begin
        if (changed[low] && changed[high]) begin
          next_order[pair_index(low, high)] = write[0][low] ? lane0_below || lane0_equal : !lane0_below;
        end else if (changed[low]) begin
          next_order[pair_index(low, high)] = table_valid[high]
                                           && (write[0][low] ? not_above[0][high] : not_above[1][high]);
        end else if (changed[high]) begin
          next_order[pair_index(low, high)] = !table_valid[low]
                                           || !(write[0][high] ? below[0][low] : below[1][low]);
        end else begin
          next_order[pair_index(low, high)] = table_order[pair_index(low, high)];
        end
      end
    end
  end

  // last beat, whose writes reach the entries at the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_set <= est_set;
    last_write <= write;
    last_fp <= est_fp;
    last_packets <= est_packets;
    last_bytes <= est_bytes;
  end

  // sets
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic                                  set_apply;
    logic                                  set_clear;
    logic                                  set_store;
    logic                                  state_clk;
    logic                                  entry_clk;
    logic [HH_ENTRIES-1:0]                 valid;
    logic [PAIRS-1:0]                      order;
    logic [HH_ENTRIES-1:0][FP_BITS-1:0]    fp;
    logic [HH_ENTRIES-1:0][PKT_BITS-1:0]   packets;
    logic [HH_ENTRIES-1:0][BYTE_BITS-1:0]  bytes;

    assign set_apply = est_valid && est_set == 1'(set);
    assign set_clear = hh_clear && hh_clear_set == 1'(set);
    assign set_store = last_valid && last_set == 1'(set);

    fsb_clock_gate u_state_gate (
      .clk(clk),
      .enable(set_apply || set_clear),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    fsb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(set_store),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // The gate opens only for a beat of this set, a clear or a reset, so valid and order
    // bits need no hold term. Invalid entries all rank by index, which sets every order bit.
    always_ff @(posedge state_clk) begin
      if (rst || set_clear) begin
        valid <= '0;
        order <= '1;
      end else begin
        valid <= valid | changed;
        order <= next_order;
      end
    end

    // A reset also clocks the contents with junk writes, which is harmless because every
    // entry is invalid afterwards.
    always_ff @(posedge entry_clk) begin
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        if (last_write[0][entry]) begin
          fp[entry] <= last_fp[0];
          packets[entry] <= last_packets[0];
          bytes[entry] <= last_bytes[0];
        end else if (last_write[1][entry]) begin
          fp[entry] <= last_fp[1];
          packets[entry] <= last_packets[1];
          bytes[entry] <= last_bytes[1];
        end
      end
    end

    assign entry_valid[set] = valid;
    assign entry_order[set] = order;
    assign entry_fp[set] = fp;
    assign entry_packets[set] = packets;
    assign entry_bytes[set] = bytes;
    assign set_busy[set] = set_pending[set] || set_apply || set_store;
  end

  // drain read port, one edge of latency
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [$clog2(HH_ENTRIES)-1:0] read_entry;
    logic [FIELD_BITS-1:0]         read_fields;

    assign read_entry = {hh_read_pair, 1'(half)};

    always_ff @(posedge clk) begin
      if (entry_valid[hh_read_set][read_entry]) begin
        read_fields <= {1'b1,
                        entry_fp[hh_read_set][read_entry],
                        entry_packets[hh_read_set][read_entry],
                        entry_bytes[hh_read_set][read_entry]};
      end else begin
        read_fields <= '0;
      end
    end

    assign hh_read_data[SLOT_WIDTH * half +: SLOT_WIDTH] = {(SLOT_WIDTH - FIELD_BITS)'(0), read_fields};
  end

  // The drain clears a set only after every beat of it has been applied.
  assert property (@(posedge clk) disable iff (rst) !(est_valid && hh_clear && est_set == hh_clear_set))
    else $error("heavy-hitter set cleared while a beat is applied to it");

endmodule
