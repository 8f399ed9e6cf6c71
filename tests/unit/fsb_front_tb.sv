// Unit testbench of fsb_front with models of the rows, the merger, the drain engine and the configuration crossing


module fsb_front_tb;

  import fsb_pkg::*;
  import fsb_hash_pkg::*;

  // CRC vectors from fsb_front_crc_vectors.py
  `include "fsb_front_crc_vectors.svh"

  localparam int BUFFER_DEPTH = 6;
  localparam int INIT_CYCLES = 150;
  localparam int MERGE_LATENCY = 8;
  localparam int RATE_WARMUP = 200;
  localparam int RATE_CYCLES = 2000;
  localparam int CREDIT_BITS_TB = $clog2(QUEUE_DEPTH + 1);

  typedef enum int {
    MODE_IDLE,
    MODE_QUEUE,
    MODE_SPREAD,
    MODE_COLLIDE,
    MODE_BACKPRESSURE,
    MODE_RANDOM
  } mode_t;

  typedef struct {
    int accept_edge;
    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0][KEY_BITS-1:0] key;
    logic [LANES-1:0][LEN_BITS-1:0] length;
    logic close;
    logic [31:0] block_id;
    logic [CFG_BITS-1:0] cfg;
    bit cfg_known;
    int vector;
  } beat_t;

  typedef struct {
    int ready_edge;
  } record_t;

  // DUT ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [LANES-1:0] desc_lane_valid = '0;
  logic [KEY_BITS-1:0] desc_key0 = '0;
  logic [KEY_BITS-1:0] desc_key1 = '0;
  logic [LEN_BITS-1:0] desc_len0 = '0;
  logic [LEN_BITS-1:0] desc_len1 = '0;
  logic desc_close = 1'b0;
  logic [31:0] desc_block_id = '0;
  logic ready_q;
  logic cfg_strobe = 1'b0;
  logic [CFG_BITS-1:0] cfg_data = RESET_CFG;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] credit = '0;
  logic beat_popped = 1'b0;
  logic drain_done = 1'b0;
  logic init_done = 1'b0;
  logic [ROWS-1:0][LANES-1:0] row_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] row_bank;
  logic [ROWS-1:0][LANES-1:0][ADDR_BITS-1:0] row_addr;
  logic [ROWS-1:0][LANES-1:0][PINC_BITS-1:0] row_pinc;
  logic [ROWS-1:0][LANES-1:0][BINC_BITS-1:0] row_binc;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] row_token;
  logic rec_valid;
  logic [LANES-1:0] rec_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0] rec_bank;
  logic [ROWS-1:0] rec_combined;
  logic [LANES-1:0][FP_BITS-1:0] rec_fp;
  logic rec_set;
  logic flip_valid;
  logic flip_copy;
  logic [31:0] flip_block_id;
  logic [31:0] flip_desc_count;
  logic cfg_load_valid;
  logic cfg_load_copy;
  logic [CFG_BITS-1:0] cfg_load_data;

  // The top gates the registered ready with the core reset synchronizer output.
  assign desc_ready = ready_q && !rst;

  always #1 clk = !clk;

  fsb_front u_dut (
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
    .ready_q(ready_q),
    .cfg_strobe(cfg_strobe),
    .cfg_data(cfg_data),
    .credit(credit),
    .beat_popped(beat_popped),
    .drain_done(drain_done),
    .init_done(init_done),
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

  // test control, written by the sequencer
  logic reset_request = 1'b1;
  mode_t mode = MODE_IDLE;
  logic [CFG_BITS-1:0] apb_cfg = RESET_CFG;
  int valid_percent = 100;
  int bank_stall_percent = 0;
  int merger_stall_percent = 0;
  int drain_min = 20;
  int drain_max = 40;
  int marker_per_mille = 0;
  int cfg_period = 32;
  int same_edge_armed = 0;

  // results
  int errors = 0;
  int checks = 0;
  int items_passed = 0;
  int items_failed = 0;

  // scoreboard and model state, owned by the clocked block below
  int cycle = 0;
  beat_t offer_queue [$];
  beat_t expected [$];
  int pending_markers [$];
  record_t merger_queue [$];
  int drain_done_edges [$];
  beat_t current_beat;
  bit offering = 1'b0;
  bit rst_prev = 1'b1;
  bit init_prev = 1'b0;
  bit beat_popped_prev = 1'b0;
  int release_edge = 0;
  int accept_edge_of [int];
  logic [CFG_BITS-1:0] pending_model = RESET_CFG;
  logic [CFG_BITS-1:0] pending_prev = RESET_CFG;
  logic [CFG_BITS-1:0] hash_model = RESET_CFG;
  logic [CFG_BITS-1:0] copy_record [2];
  bit copy_model = 1'b0;
  logic [31:0] desc_count_model = '0;
  int marker_hashed_edge = -100;
  int bank_queue [ROWS][BANKS_PER_ROW];
  int midband_entries [ROWS][BANKS_PER_ROW];
  int midband_next [ROWS][BANKS_PER_ROW];
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] bank_pulse = '0;
  logic merger_pulse = 1'b0;
  logic merger_delay = 1'b0;
  logic drain_pulse = 1'b0;
  logic drain_delay = 1'b0;
  bit drain_running = 1'b0;
  int drain_timer = 0;
  int flips_seen = 0;
  int window_mirror = 0;
  int window_peak = 0;
  int cfg_timer = 0;
  int dispatched = 0;
  int accepted_beats = 0;
  int buffer_peak = 0;
  int marker_wait_peak = 0;
  int marker_head_edge = -1;
  int last_flip_edge = -100;
  int same_edge_cases = 0;
  int same_edge_offered = 0;
  int ready_low_cycles = 0;
  int h_changes_held = 0;
  int h_changes_taken = 0;
  int combined_rows = 0;
  int token_only_beats = 0;
  int dropped_beats = 0;
  int rate_start = 0;
  int rate_end = 0;
  int rate_count = 0;

  // collide key pool: keys whose buckets share one bank triple
  logic [KEY_BITS-1:0] collide_pool [$];
  logic [KEY_BITS-1:0] random_pool [48];

  function automatic logic [FP_BITS-1:0] reference_crc(logic [KEY_BITS-1:0] key, int width, logic [FP_BITS-1:0] poly, logic [FP_BITS-1:0] seed);
    return crc(key, seed, poly, width);
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_of(logic [KEY_BITS-1:0] key, logic [CFG_BITS-1:0] cfg, int row);
    logic [FP_BITS-1:0] value;
    value = reference_crc(key, CRC_BITS, FP_BITS'(ROW_POLYS[row]), FP_BITS'(cfg[ROW_SEED_LSB[row] +: CRC_BITS]));
    return value[BUCKET_BITS-1:0];
  endfunction

  function automatic logic [FP_BITS-1:0] fingerprint_of(logic [KEY_BITS-1:0] key, logic [CFG_BITS-1:0] cfg);
    return reference_crc(key, FP_BITS, FP_POLY, cfg[CFG_FP_SEED_LSB +: FP_BITS]);
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [CFG_BITS-1:0] random_cfg();
    logic [CFG_BITS-1:0] value;
    for (int word = 0; word < (CFG_BITS + 31) / 32; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // next beat of the parser for the current mode
  function automatic beat_t make_beat();
    beat_t beat;
    int pick;
    logic [BUCKET_BITS-1:0] first;
    logic [BUCKET_BITS-1:0] second;
    beat.vector = -1;
    beat.cfg_known = 1'b0;
    beat.close = 1'b0;
    beat.block_id = $urandom();
    beat.length[0] = LEN_BITS'($urandom());
    beat.length[1] = LEN_BITS'($urandom());
    beat.lane_valid = 2'b11;
    beat.key[0] = random_key();
    beat.key[1] = random_key();
    case (mode)
      MODE_SPREAD: begin
        for (int attempt = 0; attempt < 1000; attempt++) begin
          bit distinct;
          distinct = 1'b1;
          for (int row = 0; row < ROWS; row++) begin
            first = bucket_of(beat.key[0], hash_model, row);
            second = bucket_of(beat.key[1], hash_model, row);
            if (first[BANK_BITS-1:0] == second[BANK_BITS-1:0]) begin
              distinct = 1'b0;
            end
          end
          if (distinct) begin
            break;
          end
          beat.key[1] = random_key();
        end
      end
      MODE_COLLIDE: begin
        for (int attempt = 0; attempt < 1000; attempt++) begin
          bit apart;
          apart = 1'b1;
          beat.key[0] = collide_pool[$urandom_range(collide_pool.size() - 1)];
          beat.key[1] = collide_pool[$urandom_range(collide_pool.size() - 1)];
          for (int row = 0; row < ROWS; row++) begin
            if (bucket_of(beat.key[0], hash_model, row) == bucket_of(beat.key[1], hash_model, row)) begin
              apart = 1'b0;
            end
          end
          if (apart) begin
            break;
          end
        end
      end
      MODE_BACKPRESSURE, MODE_RANDOM: begin
        pick = $urandom_range(99);
        beat.lane_valid = pick < 10 ? 2'b00 : pick < 30 ? 2'b01 : pick < 45 ? 2'b10 : 2'b11;
        for (int lane = 0; lane < LANES; lane++) begin
          if ($urandom_range(1) == 1) begin
            beat.key[lane] = random_pool[$urandom_range(47)];
          end
          pick = $urandom_range(19);
          if (pick == 0) begin
            beat.length[lane] = '0;
          end else if (pick == 1) begin
            beat.length[lane] = '1;
          end
        end
        if ($urandom_range(99) < 15) begin
          beat.key[1] = beat.key[0];
        end
        beat.close = $urandom_range(999) < marker_per_mille;
      end
      default: begin
      end
    endcase
    return beat;
  endfunction

  // expected bank entries of a dispatched beat
  function automatic void expect_dispatch(beat_t beat);
    logic [ROWS-1:0][LANES-1:0][BUCKET_BITS-1:0] bucket;
    logic [LANES-1:0][FP_BITS-1:0] fingerprint;
    logic [ROWS-1:0] combined;
    logic [ROWS-1:0][LANES-1:0] lane_valid;
    logic [32:0] sum;

    check(beat.cfg_known, "dispatched beat has no known hash configuration");
    check(beat.cfg == copy_record[copy_model], $sformatf("beat of edge %0d hashed with a configuration other than its copy's record", beat.accept_edge));

    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        bucket[row][lane] = bucket_of(beat.key[lane], beat.cfg, row);
      end
      fingerprint[lane] = fingerprint_of(beat.key[lane], beat.cfg);
    end

    if (beat.vector >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          check(bucket[row][lane] == CRC_VECTOR[beat.vector].row_crc[lane][row][BUCKET_BITS-1:0], $sformatf("vector %0d lane %0d row %0d bucket", beat.vector, lane, row));
          check(row_bank[row][lane] == CRC_VECTOR[beat.vector].row_crc[lane][row][BANK_BITS-1:0], $sformatf("vector %0d lane %0d row %0d bank from the RTL", beat.vector, lane, row));
          check(row_addr[row][lane][SLOT_BITS-1:0] == CRC_VECTOR[beat.vector].row_crc[lane][row][BUCKET_BITS-1:BANK_BITS], $sformatf("vector %0d lane %0d row %0d slot from the RTL", beat.vector, lane, row));
        end
        check(rec_fp[lane] == CRC_VECTOR[beat.vector].fp_crc[lane], $sformatf("vector %0d lane %0d fingerprint from the RTL", beat.vector, lane));
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      combined[row] = &beat.lane_valid && bucket[row][0] == bucket[row][1];
      lane_valid[row][0] = beat.lane_valid[0];
      lane_valid[row][1] = beat.lane_valid[1] && !combined[row];
      combined_rows += int'(combined[row]);
    end

    check(row_lane_valid == lane_valid, $sformatf("row lane valids %b, expected %b", row_lane_valid, lane_valid));
    check(row_token == {(ROWS * BANKS_PER_ROW){beat.close}}, "row token mask");
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[row][lane]) begin
          check(row_bank[row][lane] == bucket[row][lane][BANK_BITS-1:0], $sformatf("row %0d lane %0d bank", row, lane));
          check(row_addr[row][lane] == {copy_model, bucket[row][lane][BUCKET_BITS-1:BANK_BITS]}, $sformatf("row %0d lane %0d address", row, lane));
          if (lane == 0 && combined[row]) begin
            check(row_pinc[row][lane] == 2'd2, "combined packet increment");
            check(row_binc[row][lane] == BINC_BITS'(beat.length[0]) + BINC_BITS'(beat.length[1]), "combined byte increment");
          end else begin
            check(row_pinc[row][lane] == 2'd1, "packet increment");
            check(row_binc[row][lane] == BINC_BITS'(beat.length[lane]), "byte increment");
          end
        end
      end
    end

    check(rec_valid == |beat.lane_valid, "record valid");
    if (rec_valid) begin
      check(rec_lane_valid == beat.lane_valid, "record lane valids");
      check(rec_combined == combined, "record combined rows");
      check(rec_set == copy_model, "record set");
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat.lane_valid[lane]) begin
          check(rec_fp[lane] == fingerprint[lane], $sformatf("record fingerprint lane %0d", lane));
          for (int row = 0; row < ROWS; row++) begin
            check(rec_bank[row][lane] == bucket[row][lane][BANK_BITS-1:0], "record bank");
          end
        end
      end
    end

    sum = {1'b0, desc_count_model} + 33'(beat.lane_valid[0]) + 33'(beat.lane_valid[1]);
    desc_count_model = sum[32] ? '1 : sum[31:0];
    check(flip_valid == beat.close, "flip valid");
    check(cfg_load_valid == beat.close, "configuration load only at a flip");
    if (beat.close) begin
      token_only_beats += int'(beat.lane_valid == '0);
      check(flip_copy == copy_model, "flip copy");
      check(flip_block_id == beat.block_id, "flip block ID");
      check(flip_desc_count == desc_count_model, $sformatf("flip descriptor count %0d, expected %0d", flip_desc_count, desc_count_model));
      check(cfg_load_valid && cfg_load_copy == !copy_model, "configuration load at the flip");
      check(cfg_load_data == hash_model, "configuration load at the flip carries H");
      copy_record[!copy_model] = cfg_load_data;
      copy_model = !copy_model;
      desc_count_model = '0;
    end
  endfunction

  // models and scoreboard
  always @(posedge clk) begin
    bit accepted;
    bit any_dispatch;
    bit take;
    int entries;

    accepted = desc_valid && desc_ready;

    // Every DUT input, the reset included, is driven from this block. An input driven from the sequencer
    // could change before the flops behind the clock gates have sampled it.
    rst <= reset_request;

    if (rst) begin
      offer_queue.delete();
      expected.delete();
      pending_markers.delete();
      merger_queue.delete();
      drain_done_edges.delete();
      offering = 1'b0;
      desc_valid <= 1'b0;
      pending_model = RESET_CFG;
      pending_prev = RESET_CFG;
      hash_model = RESET_CFG;
      copy_model = 1'b0;
      desc_count_model = '0;
      marker_hashed_edge = -100;
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          bank_queue[row][bank] = 0;
          midband_entries[row][bank] = 0;
          midband_next[row][bank] = 0;
        end
      end
      bank_pulse <= '0;
      credit <= '0;
      cfg_strobe <= 1'b0;
      merger_pulse <= 1'b0;
      merger_delay <= 1'b0;
      beat_popped <= 1'b0;
      drain_pulse <= 1'b0;
      drain_delay <= 1'b0;
      drain_done <= 1'b0;
      drain_running = 1'b0;
      flips_seen = 0;
      window_mirror = 0;
      init_done <= 1'b0;
      release_edge = cycle + 1;
      rst_prev = 1'b1;
      init_prev = 1'b0;
      beat_popped_prev = 1'b0;
      marker_head_edge = -1;
      cycle++;
    end else begin

      // outputs registered at the previous edge
      any_dispatch = |row_lane_valid || |row_token || rec_valid || flip_valid;
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          midband_next[row][bank] = 0;
        end
      end
      if (!rst_prev && any_dispatch) begin
        dispatched++;
        if (cycle - 1 >= rate_start && cycle - 1 < rate_end) begin
          rate_count++;
        end
        if (expected.size() == 0) begin
          fail("dispatch with no beat outstanding");
        end else begin
          beat_t beat;
          beat = expected.pop_front();
          expect_dispatch(beat);
          if (beat.close) begin
            check(pending_markers.size() > 0 && pending_markers[0] == beat.accept_edge, "marker order");
            if (pending_markers.size() > 0) begin
              void'(pending_markers.pop_front());
            end
            entries = 0;
            foreach (drain_done_edges[index]) begin
              entries += int'(drain_done_edges[index] <= cycle - 2);
            end
            check(entries == flips_seen, $sformatf("marker dispatched before drain_done of flip %0d", flips_seen));
            flips_seen++;
            drain_running = 1'b1;
            drain_timer = $urandom_range(drain_max, drain_min);
            if (marker_head_edge >= 0 && cycle - 1 - marker_head_edge > marker_wait_peak) begin
              marker_wait_peak = cycle - 1 - marker_head_edge;
            end
            marker_head_edge = -1;
            last_flip_edge = cycle - 1;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
            entries = 0;
            for (int lane = 0; lane < LANES; lane++) begin
              if (row_lane_valid[row][lane] && row_bank[row][lane] == BANK_BITS'(bank)) begin
                entries++;
              end
            end
            if (entries == 0 && row_token[row][bank]) begin
              entries = 1;
            end
            midband_next[row][bank] = entries;
          end
        end
        if (rec_valid) begin
          record_t record;
          record.ready_edge = cycle - 1 + MERGE_LATENCY;
          merger_queue.push_back(record);
        end
      end else if (!rst_prev) begin
        check(!cfg_load_valid || !init_prev, "configuration load without a flip after the initialization pass");
      end

      // window between dispatch and the counted beat_popped
      window_mirror += int'(!rst_prev && rec_valid) - int'(beat_popped_prev);
      check(window_mirror <= WINDOW, $sformatf("window of %0d beats", window_mirror));
      if (window_mirror > window_peak) begin
        window_peak = window_mirror;
      end

      // configuration load during the initialization pass
      if (!rst_prev && !init_prev) begin
        check(cfg_load_valid && !cfg_load_copy, "configuration load every cycle of the initialization pass");
        check(cfg_load_data == pending_prev, "configuration load of the initialization pass carries P");
        check(!any_dispatch, "dispatch during the initialization pass");
        copy_record[0] = cfg_load_data;
      end

      // H after the previous edge, now that a flip at that edge is known
      if (!init_prev) begin
        hash_model = pending_prev;
      end else if (marker_hashed_edge == cycle - 1) begin
        same_edge_cases += int'(last_flip_edge == cycle - 1);
        if (pending_markers.size() > 0 && pending_markers[0] < cycle - 3) begin
          h_changes_held += int'(pending_prev != hash_model);
        end else begin
          h_changes_taken += int'(pending_prev != hash_model);
          hash_model = pending_prev;
        end
      end
      check(u_dut.u_config.hash_cfg == hash_model, "H differs from the configuration rule");
      for (int index = expected.size() - 1; index >= 0 && expected[index].accept_edge >= cycle - 2; index--) begin
        if (expected[index].accept_edge == cycle - 2) begin
          expected[index].cfg = hash_model;
          expected[index].cfg_known = 1'b1;
        end
      end
      if (accept_edge_of.exists(cycle - 2)) begin
        accept_edge_of.delete(cycle - 2);
        marker_hashed_edge = cycle;
      end

      // P at this edge
      pending_prev = pending_model;
      if (cfg_strobe) begin
        pending_model = cfg_data;
      end

      // beat taken at this edge
      if (accepted) begin
        accepted_beats++;
        if (current_beat.close) begin
          pending_markers.push_back(cycle);
          accept_edge_of[cycle] = 1;
        end
        if (|current_beat.lane_valid || current_beat.close) begin
          current_beat.accept_edge = cycle;
          expected.push_back(current_beat);
        end else begin
          dropped_beats++;
        end
      end

      // row models: queue write two edges after dispatch, one issue a cycle, credit through the mid-band register
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          take = bank_queue[row][bank] > 0 && $urandom_range(99) >= bank_stall_percent;
          check(bank_queue[row][bank] + midband_entries[row][bank] <= QUEUE_DEPTH, $sformatf("bank queue %0d.%0d overflows", row, bank));
          bank_queue[row][bank] = bank_queue[row][bank] - int'(take) + midband_entries[row][bank];
          bank_pulse[row][bank] <= take;
          midband_entries[row][bank] = midband_next[row][bank];
        end
      end
      credit <= bank_pulse;

      // merger model: in order, a fixed latency, the pulse through two transport stages
      take = merger_queue.size() > 0 && merger_queue[0].ready_edge <= cycle && $urandom_range(99) >= merger_stall_percent;
      if (take) begin
        void'(merger_queue.pop_front());
      end
      merger_pulse <= take;
      merger_delay <= merger_pulse;
      beat_popped <= merger_delay;
      beat_popped_prev = beat_popped;

      // drain engine model
      if (drain_done) begin
        drain_done_edges.push_back(cycle);
      end
      take = 1'b0;
      if (drain_running) begin
        if (drain_timer == 0) begin
          drain_running = 1'b0;
          take = 1'b1;
        end else begin
          drain_timer--;
        end
      end
      drain_pulse <= take;
      drain_delay <= drain_pulse;
      drain_done <= drain_delay;

      // initialization pass
      init_prev = init_done;
      init_done <= cycle + 1 - release_edge >= INIT_CYCLES;

      // configuration crossing: data first, the strobe some cycles later
      cfg_timer = cfg_timer + 1 >= cfg_period ? 0 : cfg_timer + 1;
      if (cfg_timer == 0) begin
        cfg_data <= apb_cfg;
      end
      cfg_strobe <= cfg_timer == 4;

      // buffer occupancy and marker wait
      check(int'(u_dut.u_buffer.count) <= BUFFER_DEPTH, "beat buffer count beyond its depth");
      check(!(u_dut.u_buffer.write && !u_dut.u_buffer.read && int'(u_dut.u_buffer.count) == BUFFER_DEPTH), "beat buffer written while full");
      check(u_dut.u_buffer.head_valid || u_dut.u_buffer.queue_count == 0, "beat buffer queue holds beats behind an empty head");
      if (int'(u_dut.u_buffer.count) > buffer_peak) begin
        buffer_peak = int'(u_dut.u_buffer.count);
      end
      if (u_dut.u_buffer.head_valid && u_dut.head_marker) begin
        if (marker_head_edge < 0) begin
          marker_head_edge = cycle - 1;
        end
      end else begin
        marker_head_edge = -1;
      end
      if (init_prev && !ready_q) begin
        ready_low_cycles++;
      end

      // parser: holds a beat until it is taken
      if (accepted) begin
        offering = 1'b0;
      end
      // A marker offered in the cycle after the drain pulse is taken two edges later and leaves the hash
      // stage at the edge where the marker waiting at the head flips.
      if (!offering && drain_pulse && same_edge_offered < same_edge_armed) begin
        current_beat = make_beat();
        current_beat.lane_valid = 2'b11;
        current_beat.close = 1'b1;
        offering = 1'b1;
        same_edge_offered++;
      end
      if (!offering) begin
        if (mode == MODE_QUEUE) begin
          if (offer_queue.size() > 0) begin
            current_beat = offer_queue.pop_front();
            offering = 1'b1;
          end
        end else if (mode != MODE_IDLE && $urandom_range(99) < valid_percent) begin
          current_beat = make_beat();
          offering = 1'b1;
        end
      end
      desc_valid <= offering;
      desc_lane_valid <= current_beat.lane_valid;
      desc_key0 <= current_beat.key[0];
      desc_key1 <= current_beat.key[1];
      desc_len0 <= current_beat.length[0];
      desc_len1 <= current_beat.length[1];
      desc_close <= current_beat.close;
      desc_block_id <= current_beat.block_id;

      rst_prev = 1'b0;
      cycle++;
    end
  end

  // The sequencer writes test controls with non-blocking assignments, so the clocked block sees each change
  // from the next edge on, whatever the order of the two processes.
  /* verilator lint_off INITIALDLY */

  // sequencer
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((offering || expected.size() > 0 || drain_running || merger_queue.size() > 0 || pending_markers.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(12);
    if (waited >= limit) begin
      fail("time-out waiting for the pipeline to empty");
    end
  endtask

  task automatic reset_core(int length);
    reset_request <= 1'b1;
    wait_cycles(length);
    reset_request <= 1'b0;
    wait_cycles(1);
    while (!init_done) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic item(string name, int errors_before);
    if (errors == errors_before) begin
      items_passed++;
      $display("PASS %s", name);
    end else begin
      items_failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  task automatic measure_rate(string name, int numerator, int denominator, output int count);
    rate_start = cycle + RATE_WARMUP;
    rate_end = rate_start + RATE_CYCLES;
    rate_count = 0;
    wait_cycles(RATE_WARMUP + RATE_CYCLES + 20);
    count = rate_count;
    $display("RATE %s: %0d beats in %0d cycles, %0d descriptors per 1000 cycles", name, count, RATE_CYCLES, count * 2 * 1000 / RATE_CYCLES);
    check(count * denominator >= RATE_CYCLES * numerator - denominator, $sformatf("%s rate below %0d/%0d beat a cycle", name, numerator, denominator));
    rate_end = 0;
  endtask

  initial begin
    int errors_before;
    int count;
    int seed;
    logic [CFG_BITS-1:0] fixed_cfg;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fsb_front_tb: seed %0d", seed);
    for (int index = 0; index < 48; index++) begin
      random_pool[index] = random_key();
    end

    // reference CRC against the vectors
    errors_before = errors;
    for (int index = 0; index < CRC_VECTORS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          check(reference_crc(CRC_VECTOR[index].key[lane], CRC_BITS, FP_BITS'(ROW_POLYS[row]), FP_BITS'(CRC_VECTOR[index].row_seed[row])) == FP_BITS'(CRC_VECTOR[index].row_crc[lane][row]), $sformatf("reference CRC vector %0d lane %0d row %0d", index, lane, row));
        end
        check(reference_crc(CRC_VECTOR[index].key[lane], FP_BITS, FP_POLY, CRC_VECTOR[index].fp_seed) == CRC_VECTOR[index].fp_crc[lane], $sformatf("reference fingerprint vector %0d lane %0d", index, lane));
      end
    end
    item("reference CRC matches the vectors", errors_before);

    // reset and initialization pass, with configuration writes during it
    errors_before = errors;
    apb_cfg <= random_cfg();
    reset_request <= 1'b1;
    wait_cycles(6);
    reset_request <= 1'b0;
    wait_cycles(40);
    apb_cfg <= random_cfg();
    wait_cycles(60);
    apb_cfg <= random_cfg();
    while (!init_done) begin
      @(posedge clk);
    end
    wait_cycles(4);
    check(copy_record[0] == u_dut.u_config.hash_cfg, "copy 0 record equals H after the initialization pass");
    item("initialization pass: H follows P, configuration load every cycle", errors_before);

    // CRC vectors through the hash stages, one block per seed set
    errors_before = errors;
    mode <= MODE_QUEUE;
    drain_min <= 5;
    drain_max <= 15;
    for (int index = 0; index < CRC_VECTORS; index++) begin
      beat_t marker;
      beat_t beat;
      apb_cfg <= {40'(index), CRC_VECTOR[index].fp_seed, CRC_VECTOR[index].row_seed[2], CRC_VECTOR[index].row_seed[1], CRC_VECTOR[index].row_seed[0]};
      wait_cycles(2 * cfg_period + 2);
      marker.vector = -1;
      marker.lane_valid = '0;
      marker.key = '0;
      marker.length = '0;
      marker.close = 1'b1;
      marker.block_id = 32'(index);
      beat.vector = index;
      beat.lane_valid = 2'b11;
      beat.key = CRC_VECTOR[index].key;
      beat.length[0] = LEN_BITS'($urandom());
      beat.length[1] = LEN_BITS'($urandom());
      beat.close = 1'b0;
      beat.block_id = '0;
      offer_queue.push_back(marker);
      offer_queue.push_back(beat);
      wait_quiet(2000);
    end
    item("CRC vectors: buckets and fingerprints of the RTL match the algorithm", errors_before);

    // spread traffic: two lanes on different banks in every row
    errors_before = errors;
    mode <= MODE_SPREAD;
    valid_percent <= 100;
    ready_low_cycles = 0;
    measure_rate("spread", 1, 1, count);
    check(count == RATE_CYCLES, "spread traffic leaves one beat every cycle");
    mode <= MODE_IDLE;
    wait_quiet(2000);
    item("spread traffic, one beat a cycle", errors_before);

    // collide traffic: both lanes on one bank, different buckets, in every row
    errors_before = errors;
    fixed_cfg = hash_model;
    for (int index = 0; index < 20000; index++) begin
      logic [KEY_BITS-1:0] key;
      bit [8:0] bin;
      key = random_key();
      for (int row = 0; row < ROWS; row++) begin
        bin[row*3 +: 3] = bucket_of(key, fixed_cfg, row)[BANK_BITS-1:0];
      end
      if (bin == 9'd0) begin
        collide_pool.push_back(key);
      end
    end
    $display("collide pool: %0d keys on bank 0 of every row", collide_pool.size());
    mode <= MODE_COLLIDE;
    measure_rate("collide", 1, 2, count);
    check(count <= RATE_CYCLES / 2 + 1, "collide traffic leaves at most one beat every two cycles");
    mode <= MODE_IDLE;
    wait_quiet(2000);
    item("collide traffic, one beat every two cycles", errors_before);

    // markers behind long drains, with configuration writes while they wait
    errors_before = errors;
    h_changes_held = 0;
    h_changes_taken = 0;
    buffer_peak = 0;
    marker_wait_peak = 0;
    ready_low_cycles = 0;
    drain_min <= 150;
    drain_max <= 400;
    marker_per_mille <= 150;
    valid_percent <= 100;
    cfg_period <= 8;
    mode <= MODE_BACKPRESSURE;
    for (int step = 0; step < 400; step++) begin
      apb_cfg <= random_cfg();
      wait_cycles(10);
    end
    mode <= MODE_IDLE;
    wait_quiet(20000);
    $display("backpressure: buffer peak %0d of %0d, longest marker wait %0d cycles, ready low %0d cycles, H changes taken %0d, held back %0d", buffer_peak, BUFFER_DEPTH, marker_wait_peak, ready_low_cycles, h_changes_taken, h_changes_held);
    check(buffer_peak == BUFFER_DEPTH, "the beat buffer fills while a marker waits");
    check(marker_wait_peak >= 100, "a marker waits for drain_done");
    check(h_changes_held > 0, "a configuration change is held back by a waiting marker");
    item("markers wait for drain_done, buffer fills without overflow, H rule", errors_before);

    // a marker leaves the hash stage at the edge where the earlier one flips, with P newer than H
    errors_before = errors;
    count = same_edge_cases;
    mode <= MODE_QUEUE;
    drain_min <= 60;
    drain_max <= 60;
    cfg_period <= 8;
    for (int trial = 0; trial < 20; trial++) begin
      beat_t marker;
      int flips_before;
      marker = make_beat();
      marker.lane_valid = 2'b01;
      marker.close = 1'b1;
      flips_before = flips_seen;
      offer_queue.push_back(marker);
      offer_queue.push_back(marker);
      while (flips_seen == flips_before) begin
        @(posedge clk);
      end
      apb_cfg <= random_cfg();
      wait_cycles(20);
      same_edge_armed <= same_edge_armed + 1;
      wait_quiet(2000);
    end
    $display("same-edge case: %0d of 20 trials reached it", same_edge_cases - count);
    check(same_edge_cases - count == 20, "every trial hashes a marker at the edge of the earlier flip");
    item("marker hashed at the edge of the earlier flip takes P", errors_before);

    // random traffic with stalls everywhere and a core reset in the middle
    errors_before = errors;
    drain_min <= 10;
    drain_max <= 300;
    marker_per_mille <= 20;
    valid_percent <= 80;
    bank_stall_percent <= 25;
    merger_stall_percent <= 25;
    cfg_period <= 32;
    mode <= MODE_RANDOM;
    for (int step = 0; step < 400; step++) begin
      apb_cfg <= random_cfg();
      wait_cycles($urandom_range(400, 50));
      if (step == 200) begin
        reset_core(5);
        $display("core reset at cycle %0d", cycle);
      end
    end
    mode <= MODE_IDLE;
    wait_quiet(20000);
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        check(u_dut.u_dispatch.credit_count[row][bank] == CREDIT_BITS_TB'(QUEUE_DEPTH), $sformatf("credit counter %0d.%0d back at %0d", row, bank, QUEUE_DEPTH));
        check(bank_queue[row][bank] == 0, "bank queue empty at the end");
      end
    end
    check(u_dut.u_dispatch.window_count == '0, "window count back at zero");
    check(expected.size() == 0, "every accepted beat dispatched");
    item("random traffic with a core reset", errors_before);

    $display("totals: %0d accepted, %0d dispatched, %0d dropped empty beats, %0d combined rows, %0d token-only markers, %0d flips, window peak %0d",
             accepted_beats, dispatched, dropped_beats, combined_rows, token_only_beats, flips_seen, window_peak);
    $display("configuration rule: a marker hashed at the edge of an earlier marker's flip %0d times; %0d checks", same_edge_cases, checks);
    $display("%0d passed, %0d failed", items_passed, items_failed);
    if (errors != 0) begin
      $fatal(1, "fsb_front_tb: %0d errors", errors);
    end
    $finish;
  end

  /* verilator lint_on INITIALDLY */

  initial begin
    #4000000;
    $fatal(1, "fsb_front_tb: time-out");
  end

endmodule
