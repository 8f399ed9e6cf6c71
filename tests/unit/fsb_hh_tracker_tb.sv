// Unit testbench of the heavy-hitter tracker against a reference of the decision rule
module fsb_hh_tracker_tb;
  import fsb_pkg::*;

  localparam int SETS = 2;
  localparam int FP_CHOICES = 12;
  localparam int RANDOM_BEATS = 200000;

  typedef struct packed {
    logic                 valid;
    logic [FP_BITS-1:0]   fp;
    logic [PKT_BITS-1:0]  packets;
    logic [BYTE_BITS-1:0] bytes;
  } entry_t;

  logic                                   clk = 1'b0;
  logic                                   rst;
  logic                                   est_valid;
  logic [LANES-1:0]                       est_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]          est_fp;
  logic                                   est_set;
  logic [LANES-1:0][PKT_BITS-1:0]         est_packets;
  logic [LANES-1:0][BYTE_BITS-1:0]        est_bytes;
  logic [1:0][BYTE_BITS-1:0]              threshold;
  logic [1:0]                             set_pending;
  logic [1:0]                             set_busy;
  logic                                   hh_read_set;
  logic [1:0]                             hh_read_pair;
  logic [STREAM_BITS-1:0]                 hh_read_data;
  logic                                   hh_clear;
  logic                                   hh_clear_set;

  fsb_hh_tracker dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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

  always #5 clk = ~clk;

  // reference table
  entry_t model [SETS][HH_ENTRIES];
  logic [FP_BITS-1:0] fp_choice [FP_CHOICES];

  int errors = 0;
  int checks = 0;
  int beats_applied = 0;
  int admissions = 0;
  int evictions = 0;
  int match_count = 0;
  int same_fp_beats = 0;
  int read_checks = 0;
  int clears = 0;

  bit read_expected_valid;
  logic [STREAM_BITS-1:0] read_expected;

  // reference model: ranking key of one entry against another
  function automatic bit ranks_ahead(entry_t table_entries [HH_ENTRIES], int first, int second);
    if (!table_entries[first].valid && !table_entries[second].valid) begin
      return first < second;
    end
    if (table_entries[first].valid != table_entries[second].valid) begin
      return !table_entries[first].valid;
    end
    if (table_entries[first].bytes != table_entries[second].bytes) begin
      return table_entries[first].bytes < table_entries[second].bytes;
    end
    return first < second;
  endfunction

  // reference model: one beat, following the heavy-hitter rule step by step
  task automatic model_apply(input bit set, input logic [LANES-1:0] lane_valid,
                             input logic [LANES-1:0][FP_BITS-1:0] fp,
                             input logic [LANES-1:0][PKT_BITS-1:0] packets,
                             input logic [LANES-1:0][BYTE_BITS-1:0] bytes,
                             input logic [BYTE_BITS-1:0] limit);
    entry_t snapshot [HH_ENTRIES];
    entry_t updated [HH_ENTRIES];
    entry_t result [HH_ENTRIES];
    bit live [LANES];
    int hit [LANES];
    bit candidate [LANES];
    int ranked [HH_ENTRIES];
    int order [$];

    snapshot = model[set];

    // step 1: one fingerprint on both lanes
    live[0] = lane_valid[0];
    live[1] = lane_valid[1];
    if (live[0] && live[1] && fp[0] == fp[1]) begin
      live[0] = 0;
      same_fp_beats++;
    end

    // step 2: matched lanes update their entries
    updated = snapshot;
    for (int lane = 0; lane < LANES; lane++) begin
      hit[lane] = -1;
      if (live[lane]) begin
        for (int entry = 0; entry < HH_ENTRIES; entry++) begin
          if (snapshot[entry].valid && snapshot[entry].fp == fp[lane]) begin
            hit[lane] = entry;
          end
        end
      end
      if (hit[lane] >= 0) begin
        updated[hit[lane]].packets = packets[lane];
        updated[hit[lane]].bytes = bytes[lane];
        match_count++;
      end
    end

    // step 3: candidates
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = live[lane] && hit[lane] < 0 && bytes[lane] >= limit;
    end

    // step 4: rank the updated table
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      ranked[entry] = entry;
    end
    for (int pass = 0; pass < HH_ENTRIES; pass++) begin
      for (int position = 0; position + 1 < HH_ENTRIES; position++) begin
        if (ranks_ahead(updated, ranked[position + 1], ranked[position])) begin
          int swap;
          swap = ranked[position];
          ranked[position] = ranked[position + 1];
          ranked[position + 1] = swap;
        end
      end
    end

    // step 5: candidates larger first, lane 0 first on a tie
    if (candidate[0] && candidate[1]) begin
      if (bytes[1] > bytes[0]) begin
        order.push_back(1);
        order.push_back(0);
      end else begin
        order.push_back(0);
        order.push_back(1);
      end
    end else if (candidate[0]) begin
      order.push_back(0);
    end else if (candidate[1]) begin
      order.push_back(1);
    end

    result = updated;
    foreach (order[rank]) begin
      int lane;
      int entry;
      lane = order[rank];
      entry = ranked[rank];
      if (!updated[entry].valid || bytes[lane] > updated[entry].bytes) begin
        if (updated[entry].valid) begin
          evictions++;
        end
        result[entry].valid = 1'b1;
        result[entry].fp = fp[lane];
        result[entry].packets = packets[lane];
        result[entry].bytes = bytes[lane];
        admissions++;
      end
    end

    model[set] = result;
    beats_applied++;
  endtask

  task automatic model_clear(input bit set);
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      model[set][entry].valid = 1'b0;
    end
    clears++;
  endtask

  function automatic int pair_index(int first, int second);
    return first * (2 * HH_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // The reference follows the edges at which the tracker decides. The read port loads at the
  // same edge, so its expected data is taken from the reference before this edge's beat.
  always @(posedge clk) begin
    read_expected_valid <= !rst && !set_busy[hh_read_set];
    read_expected <= format_pair(hh_read_set, int'(hh_read_pair));
    if (!rst) begin
      if (est_valid) begin
        model_apply(est_set, est_lane_valid, est_fp, est_packets, est_bytes, threshold[est_set]);
      end
      if (hh_clear) begin
        model_clear(hh_clear_set);
      end
    end
  end

  // state check after every edge: valid bits, order bits, and contents as the next beat sees them
  bit last_beat_busy [SETS];

  function automatic logic [STREAM_BITS-1:0] format_pair(bit set, int pair);
    logic [STREAM_BITS-1:0] data;
    data = '0;
    for (int half = 0; half < 2; half++) begin
      entry_t entry;
      entry = model[set][2 * pair + half];
      if (entry.valid) begin
        data[128 * half +: 105] = {1'b1, entry.fp, entry.packets, entry.bytes};
      end
    end
    return data;
  endfunction

  task automatic check_state();
    for (int set = 0; set < SETS; set++) begin
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        entry_t seen;
        bit pending;
        seen.valid = dut.entry_valid[set][entry];
        seen.fp = dut.entry_fp[set][entry];
        seen.packets = dut.entry_packets[set][entry];
        seen.bytes = dut.entry_bytes[set][entry];
        pending = dut.last_valid && dut.last_set == 1'(set)
               && (dut.last_write[0][entry] || dut.last_write[1][entry]);
        if (pending) begin
          int lane;
          lane = dut.last_write[1][entry] ? 1 : 0;
          seen.fp = dut.last_fp[lane];
          seen.packets = dut.last_packets[lane];
          seen.bytes = dut.last_bytes[lane];
        end
        checks++;
        if (seen.valid !== model[set][entry].valid
            || (seen.valid && (seen.fp !== model[set][entry].fp
                               || seen.packets !== model[set][entry].packets
                               || seen.bytes !== model[set][entry].bytes))) begin
          errors++;
          $display("ERROR: set %0d entry %0d: tracker %0b %h %0d %0d, reference %0b %h %0d %0d", set, entry,
                 seen.valid, seen.fp, seen.packets, seen.bytes, model[set][entry].valid,
                 model[set][entry].fp, model[set][entry].packets, model[set][entry].bytes);
        end
      end
      for (int low = 0; low < HH_ENTRIES; low++) begin
        for (int high = low + 1; high < HH_ENTRIES; high++) begin
          if (dut.entry_order[set][pair_index(low, high)] !== ranks_ahead(model[set], low, high)) begin
            errors++;
            $display("ERROR: set %0d order bit %0d/%0d differs from the reference", set, low, high);
          end
        end
      end
    end
  endtask

  // read port and busy checks: data loaded at an edge where the set was not busy must match
  always @(negedge clk) begin
    if (!rst) begin
      check_state();
      if (read_expected_valid) begin
        read_checks++;
        if (hh_read_data !== read_expected) begin
          errors++;
          $display("ERROR: read port: %h, expected %h", hh_read_data, read_expected);
        end
      end
      for (int set = 0; set < SETS; set++) begin
        bit expected_busy;
        expected_busy = set_pending[set] || (est_valid && est_set == 1'(set)) || last_beat_busy[set];
        if (set_busy[set] !== expected_busy) begin
          errors++;
          $display("ERROR: set_busy[%0d] is %b, expected %b", set, set_busy[set], expected_busy);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      last_beat_busy[set] <= !rst && est_valid && est_set == 1'(set);
    end
  end

  // stimulus tasks
  task automatic idle();
    est_valid <= 1'b0;
    est_lane_valid <= '0;
    hh_clear <= 1'b0;
    set_pending <= '0;
    @(negedge clk);
  endtask

  task automatic beat(input bit set, input logic [LANES-1:0] lane_valid,
                      input logic [FP_BITS-1:0] fp0, input logic [BYTE_BITS-1:0] bytes0,
                      input logic [FP_BITS-1:0] fp1, input logic [BYTE_BITS-1:0] bytes1);
    est_valid <= 1'b1;
    est_set <= set;
    est_lane_valid <= lane_valid;
    est_fp[0] <= fp0;
    est_fp[1] <= fp1;
    est_bytes[0] <= bytes0;
    est_bytes[1] <= bytes1;
    est_packets[0] <= PKT_BITS'($urandom);
    est_packets[1] <= PKT_BITS'($urandom);
    hh_clear <= 1'b0;
    @(negedge clk);
  endtask

  task automatic clear(input bit set);
    est_valid <= 1'b0;
    hh_clear <= 1'b1;
    hh_clear_set <= set;
    @(negedge clk);
    hh_clear <= 1'b0;
  endtask

  function automatic int find_fp(bit set, logic [FP_BITS-1:0] fp);
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      if (model[set][entry].valid && model[set][entry].fp == fp) begin
        return entry;
      end
    end
    return -1;
  endfunction

  task automatic expect_entry(input string name, input bit set, input logic [FP_BITS-1:0] fp,
                              input bit present, input logic [BYTE_BITS-1:0] bytes);
    int entry;
    entry = find_fp(set, fp);
    checks++;
    if (present && (entry < 0 || model[set][entry].bytes != bytes)) begin
      errors++;
      $display("ERROR: %s: flow %h should hold %0d bytes", name, fp, bytes);
    end else if (!present && entry >= 0) begin
      errors++;
      $display("ERROR: %s: flow %h should be absent", name, fp);
    end
  endtask

  task automatic expect_index(input string name, input bit set, input logic [FP_BITS-1:0] fp, input int index);
    checks++;
    if (find_fp(set, fp) != index) begin
      errors++;
      $display("ERROR: %s: flow %h should be in entry %0d, found in %0d", name, fp, index, find_fp(set, fp));
    end
  endtask

  // fill a cleared set with flows 100 + k in entry k, holding base + k * step bytes
  task automatic fill_set(input bit set, input logic [BYTE_BITS-1:0] base, input logic [BYTE_BITS-1:0] step);
    threshold[set] <= '0;
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      beat(set, 2'b01, FP_BITS'(100 + entry), base + BYTE_BITS'(entry) * step, '0, '0);
    end
    idle();
  endtask

  task automatic directed();
    // both lanes admitting into a full table: 600 and 550 replace ranks 0 and 1
    clear(0);
    fill_set(0, 100, 100);
    beat(0, 2'b11, 40'h1, 550, 40'h2, 600);
    idle();
    expect_entry("two admissions", 0, 40'h2, 1, 600);
    expect_entry("two admissions", 0, 40'h1, 1, 550);
    expect_index("two admissions", 0, 40'h2, 0);
    expect_index("two admissions", 0, 40'h1, 1);
    expect_entry("two admissions", 0, 40'd100, 0, 0);
    expect_entry("two admissions", 0, 40'd101, 0, 0);

    // second candidate loses against rank 1 while the first wins rank 0
    clear(0);
    fill_set(0, 1000, 100);
    beat(0, 2'b11, 40'h3, 1050, 40'h4, 1100);
    idle();
    expect_entry("second loses", 0, 40'h4, 1, 1100);
    expect_entry("second loses", 0, 40'h3, 0, 0);
    expect_entry("second loses", 0, 40'd101, 1, 1100);

    // flows A and B: A is the smallest at 1000, updated to 1064, and B at 1500 replaces it
    clear(1);
    fill_set(1, 1000, 500);
    beat(1, 2'b11, 40'd100, 1064, 40'hB, 1500);
    idle();
    expect_entry("A and B", 1, 40'hB, 1, 1500);
    expect_entry("A and B", 1, 40'd100, 0, 0);
    expect_index("A and B", 1, 40'hB, 0);

    // the same with B equal to the updated A: no strict win, A stays
    clear(1);
    fill_set(1, 1000, 500);
    beat(1, 2'b11, 40'd100, 1064, 40'hB, 1064);
    idle();
    expect_entry("A and B tie", 1, 40'd100, 1, 1064);
    expect_entry("A and B tie", 1, 40'hB, 0, 0);

    // the updated A is no longer the smallest: B takes the new smallest, flow 101 at 1500
    clear(1);
    fill_set(1, 1000, 500);
    beat(1, 2'b11, 40'd100, 1600, 40'hB, 1550);
    idle();
    expect_entry("A grows", 1, 40'd100, 1, 1600);
    expect_entry("A grows", 1, 40'hB, 1, 1550);
    expect_entry("A grows", 1, 40'd101, 0, 0);

    // mirrored lanes: B on lane 0, A on lane 1
    clear(1);
    fill_set(1, 1000, 500);
    beat(1, 2'b11, 40'hB, 1500, 40'd100, 1064);
    idle();
    expect_entry("B and A", 1, 40'hB, 1, 1500);
    expect_entry("B and A", 1, 40'd100, 0, 0);

    // one fingerprint on both lanes: lane 1's estimates, a single decision
    clear(0);
    fill_set(0, 1000, 100);
    beat(0, 2'b11, 40'hC, 5000, 40'hC, 1200);
    idle();
    expect_entry("same fingerprint", 0, 40'hC, 1, 1200);
    expect_entry("same fingerprint", 0, 40'd101, 1, 1100);
    beat(0, 2'b11, 40'hC, 7000, 40'hC, 1300);
    idle();
    expect_entry("same fingerprint match", 0, 40'hC, 1, 1300);

    // ties: equal candidates go lane 0 first, equal entries lower index first
    clear(0);
    fill_set(0, 500, 0);
    beat(0, 2'b11, 40'h5, 700, 40'h6, 700);
    idle();
    expect_index("tie of candidates", 0, 40'h5, 0);
    expect_index("tie of candidates", 0, 40'h6, 1);
    beat(0, 2'b01, 40'h7, 500, 40'h0, 0);
    idle();
    expect_entry("tie with an entry", 0, 40'h7, 0, 0);
    beat(0, 2'b10, 40'h0, 0, 40'h8, 501);
    idle();
    expect_index("one above the smallest", 0, 40'h8, 2);

    // a free entry among valid ones takes a small flow
    clear(0);
    threshold[0] <= 40'd10;
    beat(0, 2'b11, 40'h10, 900, 40'h11, 800);
    beat(0, 2'b11, 40'h12, 700, 40'h13, 600);
    beat(0, 2'b01, 40'h14, 10, 40'h0, 0);
    beat(0, 2'b10, 40'h0, 0, 40'h15, 9);
    idle();
    expect_index("free entry", 0, 40'h14, 4);
    expect_entry("below the threshold", 0, 40'h15, 0, 0);

    // one free entry left: the larger candidate takes it, the other meets the smallest
    beat(0, 2'b11, 40'h16, 650, 40'h17, 550);
    idle();
    beat(0, 2'b11, 40'h19, 20, 40'h1A, 30);
    idle();
    expect_index("last free entry", 0, 40'h1A, 7);
    expect_index("last free entry", 0, 40'h19, 4);
    expect_entry("last free entry", 0, 40'h14, 0, 0);

    // clear of one set while the other set takes beats
    clear(1);
    fill_set(1, 100, 10);
    fill_set(0, 300, 10);
    beat(0, 2'b11, 40'h20, 1000, 40'h21, 2000);
    est_valid <= 1'b1;
    est_set <= 1'b0;
    est_lane_valid <= 2'b11;
    est_fp[0] <= 40'h22;
    est_fp[1] <= 40'h20;
    est_bytes[0] <= 3000;
    est_bytes[1] <= 1100;
    hh_clear <= 1'b1;
    hh_clear_set <= 1'b1;
    @(negedge clk);
    hh_clear <= 1'b0;
    idle();
    expect_entry("clear beside updates", 0, 40'h22, 1, 3000);
    expect_entry("clear beside updates", 0, 40'h20, 1, 1100);
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      checks++;
      if (dut.entry_valid[1][entry] !== 1'b0) begin
        errors++;
        $display("ERROR: clear beside updates: set 1 entry %0d still valid", entry);
      end
    end

    // back-to-back beats on one entry: admit, then match and grow, then overtake every cycle
    clear(0);
    fill_set(0, 100, 10);
    beat(0, 2'b01, 40'h30, 500, 40'h0, 0);
    beat(0, 2'b01, 40'h30, 520, 40'h0, 0);
    beat(0, 2'b10, 40'h0, 0, 40'h30, 540);
    beat(0, 2'b11, 40'h31, 530, 40'h30, 560);
    beat(0, 2'b11, 40'h30, 580, 40'h31, 575);
    beat(0, 2'b11, 40'h32, 579, 40'h33, 581);
    beat(0, 2'b11, 40'h31, 590, 40'h32, 600);
    idle();
    expect_entry("back to back", 0, 40'h30, 1, 580);
    expect_entry("back to back", 0, 40'h31, 1, 590);
    expect_entry("back to back", 0, 40'h33, 1, 581);

    // an admitted flow replaced in the very next beat
    clear(0);
    fill_set(0, 100, 10);
    beat(0, 2'b01, 40'h40, 105, 40'h0, 0);
    beat(0, 2'b01, 40'h41, 106, 40'h0, 0);
    idle();
    expect_entry("replaced at once", 0, 40'h41, 1, 106);
    expect_entry("replaced at once", 0, 40'h40, 0, 0);

    // full 40-bit fields: fingerprints differing in the top bit, bytes near saturation
    clear(0);
    threshold[0] <= '0;
    beat(0, 2'b11, 40'h80_0000_0001, 40'hFF_FFFF_FFFF, 40'h00_0000_0001, 40'hFF_FFFF_FFFE);
    beat(0, 2'b01, 40'h80_0000_0001, 40'hFF_FFFF_FFFF, 40'h0, 0);
    idle();
    expect_entry("wide fields", 0, 40'h80_0000_0001, 1, 40'hFF_FFFF_FFFF);
    expect_entry("wide fields", 0, 40'h00_0000_0001, 1, 40'hFF_FFFF_FFFE);

    clear(0);
    clear(1);
  endtask

  // random beats: few fingerprints and byte values, so matches, ties and evictions are common
  function automatic logic [BYTE_BITS-1:0] random_bytes();
    case ($urandom_range(9))
      0: return BYTE_BITS'({$urandom, $urandom});
      1: return 40'hFF_FFFF_FFF0 + BYTE_BITS'($urandom_range(15));
      default: return BYTE_BITS'($urandom_range(40)) * 25;
    endcase
  endfunction

  task automatic random_beats(input int count);
    bit set;
    set = 1'b0;
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(199) == 0) begin
        threshold[$urandom_range(1)] <= BYTE_BITS'($urandom_range(30)) * 25;
      end
      if ($urandom_range(99) == 0) begin
        set = !set;
      end
      if ($urandom_range(7) == 0) begin
        est_valid <= 1'b0;
        est_lane_valid <= 2'($urandom);
        est_set <= 1'($urandom);
        hh_clear <= $urandom_range(3) == 0;
        hh_clear_set <= 1'($urandom);
      end else begin
        bit clear_other;
        clear_other = $urandom_range(150) == 0;
        est_valid <= 1'b1;
        est_set <= $urandom_range(9) == 0 ? !set : set;
        est_lane_valid <= 2'($urandom);
        est_fp[0] <= fp_choice[$urandom_range(FP_CHOICES - 1)];
        est_fp[1] <= fp_choice[$urandom_range(FP_CHOICES - 1)];
        est_bytes[0] <= random_bytes();
        est_bytes[1] <= random_bytes();
        est_packets[0] <= PKT_BITS'($urandom);
        est_packets[1] <= PKT_BITS'($urandom);
        hh_clear <= clear_other;
        hh_clear_set <= !set;
        if (clear_other) begin
          est_set <= set;
        end
      end
      set_pending <= 2'($urandom);
      hh_read_set <= 1'($urandom);
      hh_read_pair <= 2'($urandom);
      @(negedge clk);
    end
    idle();
  endtask

  initial begin
    rst = 1'b1;
    est_valid = 1'b0;
    est_lane_valid = '0;
    est_fp = '0;
    est_set = 1'b0;
    est_packets = '0;
    est_bytes = '0;
    threshold = '0;
    set_pending = '0;
    hh_read_set = 1'b0;
    hh_read_pair = '0;
    hh_clear = 1'b0;
    hh_clear_set = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        model[set][entry] = '0;
      end
    end
    for (int choice = 0; choice < FP_CHOICES; choice++) begin
      fp_choice[choice] = FP_BITS'({$urandom, $urandom});
    end
    fp_choice[1] = fp_choice[0] ^ 40'h80_0000_0000;
    fp_choice[2] = fp_choice[0] ^ 40'h00_0000_0001;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    directed();
    random_beats(RANDOM_BEATS);

    // read every pair of both sets once the table is quiet
    for (int set = 0; set < SETS; set++) begin
      for (int pair = 0; pair < 4; pair++) begin
        hh_read_set <= 1'(set);
        hh_read_pair <= 2'(pair);
        @(negedge clk);
      end
    end
    idle();
    idle();

    $display("tracker: %0d beats, %0d matches, %0d admissions, %0d evictions, %0d same-fingerprint beats, %0d clears",
             beats_applied, match_count, admissions, evictions, same_fp_beats, clears);
    $display("tracker: %0d state checks, %0d read-port checks", checks, read_checks);
    if (errors == 0 && admissions > 1000 && evictions > 1000 && match_count > 1000 && read_checks > 1000) begin
      $display("fsb_hh_tracker_tb: 1 passed, 0 failed");
    end else begin
      $display("fsb_hh_tracker_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tracker bench failed");
    end
    $finish;
  end

endmodule
