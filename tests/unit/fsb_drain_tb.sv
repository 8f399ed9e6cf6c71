// Unit testbench for the drain engine, with models of the row bands and the tracker's read port
`timescale 1ps / 1ps

module fsb_drain_tb #(
  parameter int HH_READ_LATENCY = 2
);
  import fsb_pkg::*;

  localparam int PERIOD = 952;
  localparam int STREAM_BEATS = 1 + ROWS * 128 + HH_ENTRIES / 2;
  localparam int BUFFER_DEPTH = 8;
  localparam int HH_BEATS = HH_ENTRIES / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  // device under test
  logic                               cfg_load_valid = 1'b0;
  logic                               cfg_load_copy = 1'b0;
  logic [CFG_BITS-1:0]                cfg_load_data = '0;
  logic                               flip_valid = 1'b0;
  logic                               flip_copy = 1'b0;
  logic [31:0]                        flip_block_id = '0;
  logic [31:0]                        flip_desc_count = '0;
  logic [ROWS-1:0]                    mnt_valid;
  logic                               mnt_kind;
  logic [BANKS_PER_ROW-1:0]           mnt_bank_mask;
  logic [ADDR_BITS-1:0]               mnt_addr;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0] token_retired = '0;
  logic [ROWS-1:0][STREAM_BITS-1:0]   drain_data;
  logic                               hh_read_set;
  logic [1:0]                         hh_read_pair;
  logic [STREAM_BITS-1:0]             hh_read_data;
  logic [1:0]                         set_busy = '0;
  logic                               hh_clear;
  logic                               hh_clear_set;
  logic [1:0][BYTE_BITS-1:0]          threshold;
  logic                               init_done;
  logic                               drain_done;
  logic                               stream_busy;
  logic [31:0]                        blocks_closed;
  logic                               sk_tvalid;
  logic [STREAM_BITS-1:0]             sk_tdata;
  logic                               sk_tlast;
  logic                               sk_tready = 1'b0;

  fsb_drain #(
    .HH_READ_LATENCY(HH_READ_LATENCY)
  ) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg_load_valid(cfg_load_valid),
    .cfg_load_copy(cfg_load_copy),
    .cfg_load_data(cfg_load_data),
    .flip_valid(flip_valid),
    .flip_copy(flip_copy),
    .flip_block_id(flip_block_id),
    .flip_desc_count(flip_desc_count),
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
    .sk_tvalid(sk_tvalid),
    .sk_tdata(sk_tdata),
    .sk_tlast(sk_tlast),
    .sk_tready(sk_tready)
  );

  // bookkeeping
  int passed = 0;
  int failed = 0;
  int test_errors = 0;

  task automatic miss(input string message);
    $display("MISS %0t: %s", $realtime, message);
    test_errors++;
  endtask

  task automatic close_test(input string name);
    if (test_errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, test_errors);
      failed++;
    end
    test_errors = 0;
  endtask

  // Row band model. A request registered at edge m reaches the bank R1 at m+2, the
  // drained words sit in R3 at m+4 and in the row's mid-band register at m+5.
  logic [WORD_BITS-1:0] memory [ROWS][BANKS_PER_ROW][128];
  int                   init_writes [ROWS][BANKS_PER_ROW][128];
  logic [ROWS-1:0]      request_valid [4];
  logic                 request_kind [4];
  logic [7:0]           request_mask [4];
  logic [6:0]           request_addr [4];
  int                   requests_in_row [ROWS];
  int                   requests_total = 0;

  always_ff @(posedge clk) begin
    request_valid[0] <= rst ? '0 : mnt_valid;
    request_kind[0] <= mnt_kind;
    request_mask[0] <= mnt_bank_mask;
    request_addr[0] <= mnt_addr;
    for (int stage = 1; stage < 4; stage++) begin
      request_valid[stage] <= rst ? '0 : request_valid[stage-1];
      request_kind[stage] <= request_kind[stage-1];
      request_mask[stage] <= request_mask[stage-1];
      request_addr[stage] <= request_addr[stage-1];
    end
  end

  always @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      logic [STREAM_BITS-1:0] word;
      word = '0;
      if (request_valid[3][row]) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          if (request_mask[3][bank]) begin
            if (request_kind[3] == MNT_DRAIN) begin
              word[64 * (bank % 4) +: 64] = word[64 * (bank % 4) +: 64] | memory[row][bank][request_addr[3]];
            end else begin
              init_writes[row][bank][request_addr[3]]++;
            end
            memory[row][bank][request_addr[3]] = '0;
          end
        end
      end
      drain_data[row] <= word;
    end
  end

  // request rules
  always @(posedge clk) begin
    if (!rst && mnt_valid != 0) begin
      requests_total++;
      if (mnt_kind == MNT_DRAIN) begin
        if ($countones(mnt_valid) != 1) begin
          miss("a drain request goes to more than one row");
        end
        if (mnt_bank_mask != 8'h0F && mnt_bank_mask != 8'hF0) begin
          miss($sformatf("drain bank mask %02h", mnt_bank_mask));
        end
        if (!init_done) begin
          miss("drain request before init_done");
        end
        for (int row = 0; row < ROWS; row++) begin
          if (mnt_valid[row]) begin
            requests_in_row[row]++;
          end
        end
      end else begin
        if (mnt_valid != '1 || mnt_bank_mask != 8'hFF) begin
          miss("initialization request not to every bank of every row");
        end
        if (init_done) begin
          miss("initialization request after init_done");
        end
      end
    end
  end

  // buffer bounds
  always @(posedge clk) begin
    if (!rst && (int'(u_dut.reserved) > BUFFER_DEPTH || u_dut.buffer_count > u_dut.reserved)) begin
      miss($sformatf("buffer over-committed: %0d reserved, %0d held", u_dut.reserved, u_dut.buffer_count));
    end
  end

  // Tracker model. The read port selects the stored entries, with a register behind the
  // select when the latency is two edges.
  logic [127:0]           hh_entry [2][HH_ENTRIES];
  int                     hh_clear_count [2];
  logic [STREAM_BITS-1:0] hh_selected;
  logic [STREAM_BITS-1:0] hh_registered;

  assign hh_selected = {hh_entry[hh_read_set][2 * hh_read_pair + 1], hh_entry[hh_read_set][2 * hh_read_pair]};

  always @(posedge clk) begin
    hh_registered <= hh_selected;
  end

  assign hh_read_data = HH_READ_LATENCY == 1 ? hh_selected : hh_registered;

  always @(posedge clk) begin
    if (!rst && hh_clear) begin
      hh_clear_count[hh_clear_set]++;
      if (set_busy[hh_clear_set]) begin
        miss("heavy-hitter set cleared while busy");
      end
      for (int entry = 0; entry < HH_ENTRIES; entry++) begin
        hh_entry[hh_clear_set][entry] = '0;
      end
    end
  end

  // stream monitor
  logic [STREAM_BITS-1:0] beats [$];
  logic                   lasts [$];
  int                     beat_cycle [$];
  int                     cycle = 0;
  logic                   held_valid = 1'b0;
  logic [STREAM_BITS-1:0] held_data;
  logic                   held_last;
  int                     done_count = 0;
  int                     done_cycle = 0;
  int                     last_beat_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (held_valid && (!sk_tvalid || sk_tdata !== held_data || sk_tlast !== held_last)) begin
        miss("stream beat changed or dropped before it was accepted");
      end
      if (sk_tvalid && sk_tready) begin
        beats.push_back(sk_tdata);
        lasts.push_back(sk_tlast);
        beat_cycle.push_back(cycle);
        if (sk_tlast) begin
          last_beat_cycle = cycle;
        end
      end
      held_valid = sk_tvalid && !sk_tready;
      held_data = sk_tdata;
      held_last = sk_tlast;
      if (drain_done) begin
        done_count++;
        done_cycle = cycle;
        if (!hh_clear) begin
          miss("drain_done without hh_clear");
        end
      end else if (hh_clear) begin
        miss("hh_clear without drain_done");
      end
    end else begin
      held_valid = 1'b0;
    end
  end

  // sk_tready patterns
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTY,
    READY_ALTERNATE,
    READY_RARE
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          stall_left = 0;

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      READY_ALWAYS: sk_tready = 1'b1;
      READY_RANDOM: sk_tready = ($urandom % 100) < 60;
      READY_BURSTY: begin
        if (stall_left > 0) begin
          stall_left--;
          sk_tready = 1'b0;
        end else if (($urandom % 100) < 3) begin
          stall_left = 20 + $urandom % 300;
          sk_tready = 1'b0;
        end else begin
          sk_tready = ($urandom % 100) < 85;
        end
      end
      READY_ALTERNATE: sk_tready = cycle[0];
      default: sk_tready = ($urandom % 100) < 8;
    endcase
  end

  // configuration records as the front loads them
  logic [CFG_BITS-1:0] active_config [2];

  task automatic load_config(input logic copy, input logic [CFG_BITS-1:0] value);
    @(posedge clk);
    #1;
    cfg_load_valid = 1'b1;
    cfg_load_copy = copy;
    cfg_load_data = value;
    active_config[copy] = value;
    @(posedge clk);
    #1;
    cfg_load_valid = 1'b0;
    cfg_load_data = {CFG_BITS{1'bx}};
  endtask

  function automatic logic [CFG_BITS-1:0] random_config();
    logic [CFG_BITS-1:0] value;
    for (int word = 0; word < (CFG_BITS + 31) / 32; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  // initialization after reset
  task automatic reset_and_init(input int reset_cycles);
    int start;
    int guard;
    rst = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        for (int address = 0; address < 128; address++) begin
          memory[row][bank][address] = {$urandom, $urandom};
          init_writes[row][bank][address] = 0;
        end
      end
    end
    start = cycle;
    // the front loads copy 0 every cycle of the pass
    cfg_load_valid = 1'b1;
    cfg_load_copy = 1'b0;
    guard = 0;
    while (!init_done && guard < 1000) begin
      cfg_load_data = random_config();
      active_config[0] = cfg_load_data;
      @(posedge clk);
      #1;
      guard++;
    end
    cfg_load_valid = 1'b0;
    $display("  init_done %0d cycles after reset release", cycle - start);
    if (!init_done) begin
      miss("init_done never rose");
    end
    repeat (8) @(posedge clk);
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        for (int address = 0; address < 128; address++) begin
          if (init_writes[row][bank][address] != 1 || memory[row][bank][address] != 0) begin
            miss($sformatf("row %0d bank %0d address %0d written %0d times by the initialization", row, bank, address,
                           init_writes[row][bank][address]));
          end
        end
      end
    end
  endtask

  task automatic clear_monitors();
    beats.delete();
    lasts.delete();
    beat_cycle.delete();
    for (int row = 0; row < ROWS; row++) begin
      requests_in_row[row] = 0;
    end
  endtask

  // Flip event, with the new active copy's record loaded in the same cycle, then the
  // token_retired pulses in random order.
  int flip_event_cycle;

  task automatic flip_and_retire(input logic closed_copy, input logic [31:0] block_id, input logic [31:0] desc_count,
                                 input int token_spread, input int extra_cycles);
    logic [CFG_BITS-1:0] new_config;
    int                  token_time [ROWS][BANKS_PER_ROW];
    int                  last_token;

    new_config = random_config();
    @(posedge clk);
    #1;
    flip_valid = 1'b1;
    flip_copy = closed_copy;
    flip_block_id = block_id;
    flip_desc_count = desc_count;
    cfg_load_valid = 1'b1;
    cfg_load_copy = !closed_copy;
    cfg_load_data = new_config;
    flip_event_cycle = cycle + 1;
    @(posedge clk);
    #1;
    flip_valid = 1'b0;
    flip_block_id = 'x;
    flip_desc_count = 'x;
    cfg_load_valid = 1'b0;
    active_config[!closed_copy] = new_config;
    set_busy[closed_copy] = 1'b1;

    // token_retired pulses in random order
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        token_time[row][bank] = 6 + $urandom % (token_spread + 1);
      end
    end
    last_token = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        if (token_time[row][bank] > last_token) begin
          last_token = token_time[row][bank];
        end
      end
    end
    for (int step = 0; step <= last_token; step++) begin
      if (beats.size() != 0 || requests_in_row[0] != 0) begin
        miss("stream started before every token was retired");
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          token_retired[row][bank] = token_time[row][bank] == step;
        end
      end
      @(posedge clk);
      #1;
    end
    token_retired = '0;

    repeat (extra_cycles) @(posedge clk);
  endtask

  // One block. Fill the closing copy, flip, retire tokens, collect and check the stream.
  task automatic run_block(input logic closed_copy, input ready_mode_t mode, input int token_spread, input int busy_cycles,
                           output int flip_to_last);
    logic [STREAM_BITS-1:0] expected [$];
    logic [31:0]            block_id;
    logic [31:0]            desc_count;
    int                     flip_cycle;
    int                     blocks_before;
    int                     first_beat;
    int                     guard;
    int                     busy_release;
    logic [STREAM_BITS-1:0] word;

    ready_mode = mode;
    busy_release = 0;
    blocks_before = blocks_closed;
    block_id = $urandom;
    desc_count = $urandom;

    // counters of the closing copy and of the active one, heavy hitters of the closing set
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        for (int slot = 0; slot < 64; slot++) begin
          memory[row][bank][{closed_copy, 6'(slot)}] = {$urandom, $urandom};
          memory[row][bank][{!closed_copy, 6'(slot)}] = {$urandom, $urandom};
        end
      end
    end
    for (int entry = 0; entry < HH_ENTRIES; entry++) begin
      hh_entry[closed_copy][entry] = ($urandom % 4 == 0) ? '0 : {23'd0, 1'b1, 40'({$urandom, $urandom}), 24'($urandom), 40'({$urandom, $urandom})};
      hh_entry[!closed_copy][entry] = {$urandom, $urandom, $urandom, $urandom};
    end

    // expected stream, taken before the drain clears the copy
    expected.push_back({8'd0, FORMAT_VERSION, desc_count, active_config[closed_copy], block_id});
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < 128; beat++) begin
        for (int position = 0; position < 4; position++) begin
          int bucket;
          bucket = 4 * beat + position;
          word[64 * position +: 64] = memory[row][bucket % 8][{closed_copy, 6'(bucket / 8)}];
        end
        expected.push_back(word);
      end
    end
    for (int pair = 0; pair < HH_ENTRIES / 2; pair++) begin
      expected.push_back({hh_entry[closed_copy][2 * pair + 1], hh_entry[closed_copy][2 * pair]});
    end

    clear_monitors();

    flip_and_retire(closed_copy, block_id, desc_count, token_spread, 0);
    flip_cycle = flip_event_cycle;

    // tracker still applying beats of the closed set
    fork
      begin
        repeat (busy_cycles) @(posedge clk);
        #1;
        set_busy[closed_copy] = 1'b0;
        busy_release = cycle;
      end
    join_none

    guard = 0;
    while (done_count == 0 && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    #1;
    set_busy[closed_copy] = 1'b0;
    if (done_count != 1) begin
      miss("drain_done did not pulse");
    end
    if (hh_clear_set !== closed_copy) begin
      miss("hh_clear_set is not the closed set");
    end
    done_count = 0;

    // stream contents
    if (beats.size() != STREAM_BEATS) begin
      miss($sformatf("%0d beats streamed, expected %0d", beats.size(), STREAM_BEATS));
    end
    for (int index = 0; index < beats.size() && index < STREAM_BEATS; index++) begin
      if (beats[index] !== expected[index]) begin
        miss($sformatf("beat %0d differs: got %h expected %h", index, beats[index], expected[index]));
        break;
      end
      if (lasts[index] !== (index == STREAM_BEATS - 1)) begin
        miss($sformatf("sk_tlast %0b on beat %0d", lasts[index], index));
      end
    end
    if (beats.size() > 0 && beats.size() == STREAM_BEATS) begin
      first_beat = beat_cycle[0];
      if (done_cycle != beat_cycle[STREAM_BEATS - 1] + 1) begin
        miss("drain_done not in the cycle after the last beat");
      end
      if (beat_cycle[STREAM_BEATS - HH_BEATS] <= busy_release) begin
        miss("heavy-hitter beats streamed while the set was busy");
      end
      // row beats go out every other cycle, the rest back to back
      if (mode == READY_ALWAYS && busy_cycles < 300 && beat_cycle[STREAM_BEATS - 1] - first_beat > 2 * ROWS * 128 + 2 * HH_BEATS + 2) begin
        miss($sformatf("stream took %0d cycles with sk_tready high", beat_cycle[STREAM_BEATS - 1] - first_beat + 1));
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      if (requests_in_row[row] != 128) begin
        miss($sformatf("%0d drain requests to row %0d", requests_in_row[row], row));
      end
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        for (int slot = 0; slot < 64; slot++) begin
          if (memory[row][bank][{closed_copy, 6'(slot)}] != 0) begin
            miss("closed copy not cleared");
            break;
          end
          if (memory[row][bank][{!closed_copy, 6'(slot)}] == 0) begin
            miss("active copy touched by the drain");
            break;
          end
        end
      end
    end
    if (blocks_closed != blocks_before + 1) begin
      miss("BLOCKS_CLOSED did not advance by one");
    end
    if (stream_busy) begin
      miss("stream_busy still high after the stream");
    end
    if (threshold[!closed_copy] != active_config[!closed_copy][CFG_THRESHOLD_LSB +: BYTE_BITS] ||
        threshold[closed_copy] != active_config[closed_copy][CFG_THRESHOLD_LSB +: BYTE_BITS]) begin
      miss("thresholds do not follow the configuration records");
    end
    flip_to_last = last_beat_cycle - flip_cycle;
    repeat (4) @(posedge clk);
  endtask

  // tests
  initial begin
    int          flip_to_last;
    int          longest;
    logic        copy;
    ready_mode_t modes [5];

    modes = '{READY_RANDOM, READY_BURSTY, READY_ALTERNATE, READY_RARE, READY_ALWAYS};
    ready_mode = READY_ALWAYS;
    repeat (5) @(posedge clk);

    reset_and_init(4);
    if (mnt_valid != 0 || sk_tvalid) begin
      miss("requests or stream beats while idle");
    end
    if (blocks_closed != 0 || stream_busy) begin
      miss("status not cleared by the reset");
    end
    close_test("initialization pass");

    copy = 1'b0;
    run_block(copy, READY_ALWAYS, 0, 0, flip_to_last);
    $display("  flip event to last beat with sk_tready high: %0d cycles", flip_to_last);
    copy = !copy;
    run_block(copy, READY_ALWAYS, 12, 0, flip_to_last);
    $display("  same with tokens spread over 12 cycles: %0d cycles", flip_to_last);
    copy = !copy;
    close_test("stream with sk_tready high");

    run_block(copy, READY_ALWAYS, 3, 500, flip_to_last);
    $display("  tracker busy for 500 cycles: last beat %0d cycles after the flip", flip_to_last);
    copy = !copy;
    close_test("heavy-hitter beats wait for set_busy");

    longest = 0;
    for (int block = 0; block < 20; block++) begin
      run_block(copy, modes[block % 5], $urandom % 16, $urandom % 100, flip_to_last);
      copy = !copy;
      if (modes[block % 5] == READY_ALWAYS && flip_to_last > longest) begin
        longest = flip_to_last;
      end
    end
    close_test("backpressure: random, bursty with long stalls, alternating and rare sk_tready");

    // a core reset in the middle of a stream abandons it and restarts the initialization
    fork
      begin
        repeat (160) @(posedge clk);
        #1;
        rst = 1'b1;
      end
    join_none
    ready_mode = READY_RANDOM;
    clear_monitors();
    flip_and_retire(copy, $urandom, $urandom, 4, 20);
    while (!rst) begin
      @(posedge clk);
      #1;
    end
    if (beats.size() == 0 || beats.size() >= STREAM_BEATS) begin
      miss($sformatf("reset did not fall inside the stream (%0d beats)", beats.size()));
    end
    set_busy = '0;
    @(posedge clk);
    #1;
    if (sk_tvalid || mnt_valid != 0 || stream_busy || blocks_closed != 0 || init_done) begin
      miss("state survived the reset");
    end
    reset_and_init(4);
    copy = 1'b0;
    done_count = 0;
    run_block(copy, READY_BURSTY, 8, 0, flip_to_last);
    close_test("reset during a stream, then a new block");

    $display("fsb_drain_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fsb_drain_tb failed");
    end
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("fsb_drain_tb: time-out");
    $display("fsb_drain_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
