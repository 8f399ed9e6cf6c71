// Unit testbench of fsb_row with a bucket-level reference model
module fsb_row_tb;
  import fsb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int QUEUE_ENTRIES = QUEUE_DEPTH;
  parameter int COMPLETION_ENTRIES = COMPLETION_DEPTH;

  localparam int HALF_PERIOD = 476;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int POSITIONS = STREAM_BITS / WORD_BITS;
  localparam int ROW_BEATS = 2 * SLOTS;
  localparam int CAPTURE_STAGES = 6;
  localparam int TAKE_STAGES = 2;
  localparam int TRANSPORT_STAGES = 2;
  localparam int MAX_LAG = 8;

  typedef logic [WORD_BITS-1:0] word_t;

  typedef struct packed {
    logic                            marker;
    logic                            combined;
    logic [LANES-1:0]                lane_valid;
    logic [LANES-1:0][BANK_BITS-1:0] bank;
    logic [LANES-1:0][SLOT_BITS-1:0] slot;
    logic [LANES-1:0][PINC_BITS-1:0] pinc;
    logic [LANES-1:0][BINC_BITS-1:0] binc;
  } beat_t;

  typedef struct packed {
    logic [31:0]                     index;
    logic                            combined;
    logic [LANES-1:0]                lane_valid;
    logic [LANES-1:0][BANK_BITS-1:0] bank;
    logic [LANES-1:0][WORD_BITS-1:0] expected;
  } record_t;

  typedef struct packed {
    logic [7:0]                          beat;
    logic [POSITIONS-1:0][WORD_BITS-1:0] expected;
  } capture_t;

  typedef enum logic [2:0] {
    INIT_PASS,
    INIT_WAIT,
    IDLE,
    WAIT_TOKENS,
    DRAINING,
    DRAIN_WAIT
  } drain_state_t;

  // DUT ports
  logic                                   clk = 1'b0;
  logic                                   rst = 1'b1;
  logic                                   scan_en = 1'b0;
  logic [LANES-1:0]                       in_lane_valid;
  logic [LANES-1:0][BANK_BITS-1:0]        in_bank;
  logic [LANES-1:0][ADDR_BITS-1:0]        in_addr;
  logic [LANES-1:0][PINC_BITS-1:0]        in_pinc;
  logic [LANES-1:0][BINC_BITS-1:0]        in_binc;
  logic [BANKS_PER_ROW-1:0]               in_token;
  logic [BANKS_PER_ROW-1:0]               credit;
  logic                                   mnt_valid;
  logic                                   mnt_kind;
  logic [BANKS_PER_ROW-1:0]               mnt_bank_mask;
  logic [ADDR_BITS-1:0]                   mnt_addr;
  logic [STREAM_BITS-1:0]                 drain_data;
  logic [BANKS_PER_ROW-1:0]               token_retired;
  logic [BANKS_PER_ROW-1:0]               result_pulse;
  logic [BANKS_PER_ROW-1:0]               pop_lane0;
  logic [BANKS_PER_ROW-1:0]               pop_lane1;
  logic [LANES-1:0][WORD_BITS-1:0]        lane_result;

  always #HALF_PERIOD clk = ~clk;

  fsb_row #(
    .QUEUE_ENTRIES(QUEUE_ENTRIES),
    .COMPLETION_ENTRIES(COMPLETION_ENTRIES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_lane_valid(in_lane_valid),
    .in_bank(in_bank),
    .in_addr(in_addr),
    .in_pinc(in_pinc),
    .in_binc(in_binc),
    .in_token(in_token),
    .credit(credit),
    .mnt_valid(mnt_valid),
    .mnt_kind(mnt_kind),
    .mnt_bank_mask(mnt_bank_mask),
    .mnt_addr(mnt_addr),
    .drain_data(drain_data),
    .token_retired(token_retired),
    .result_pulse(result_pulse),
    .pop_lane0(pop_lane0),
    .pop_lane1(pop_lane1),
    .lane_result(lane_result)
  );

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // reference buckets
  word_t ref_mem [2][BANKS_PER_ROW][SLOTS];

  function automatic word_t saturating_add(word_t word, int unsigned packets, int unsigned bytes);
    logic [PKT_BITS:0]  packet_sum;
    logic [BYTE_BITS:0] byte_sum;
    packet_sum = {1'b0, word[WORD_BITS-1:BYTE_BITS]} + (PKT_BITS + 1)'(packets);
    byte_sum = {1'b0, word[BYTE_BITS-1:0]} + (BYTE_BITS + 1)'(bytes);
    if (packet_sum[PKT_BITS]) begin
      packet_sum = '1;
    end
    if (byte_sum[BYTE_BITS]) begin
      byte_sum = '1;
    end
    return {packet_sum[PKT_BITS-1:0], byte_sum[BYTE_BITS-1:0]};
  endfunction

  // bench state
  int            errors = 0;
  int            cycle = 0;
  beat_t         beat_source [$];
  record_t       records [$];
  int            credit_count [BANKS_PER_ROW];
  int            window_count;
  int            window_peak;
  logic          active_copy;
  logic          token_copy;
  logic          drain_outstanding;
  int            beats_dispatched;
  int            results_checked;
  int            buckets_drained;
  int            token_checks;
  int            markers_dispatched;
  int            credit_time [BANKS_PER_ROW][$];
  int            dispatch_time [$];
  int            drain_first_cycle;
  int            drain_last_cycle;

  // test knobs
  int            source_stall_pct = 0;
  int            hold_pct = 0;
  int            drain_gap_pct = 0;
  int            pop_lag = 0;
  logic          hold_pops = 1'b0;
  logic          drain_command = 1'b0;
  logic          drain_command_copy = 1'b0;

  // transports between the bench units
  logic [TRANSPORT_STAGES-1:0] record_valid_pipe;
  record_t                     record_pipe [TRANSPORT_STAGES];
  logic [TRANSPORT_STAGES-1:0] flip_pipe;
  logic [TRANSPORT_STAGES-1:0] popped_pipe;
  logic [TRANSPORT_STAGES-1:0] done_pipe;
  logic [TRANSPORT_STAGES-1:0] init_done_pipe;
  logic                        init_done_dispatch;

  assign init_done_dispatch = init_done_pipe[TRANSPORT_STAGES-1];

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dispatch model with credits and the window
  function automatic void beat_entries(beat_t beat, output int need [BANKS_PER_ROW]);
    for (int b = 0; b < BANKS_PER_ROW; b++) begin
      need[b] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (beat.lane_valid[l]) begin
        need[beat.bank[l]]++;
      end
    end
    if (beat.marker) begin
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        if (need[b] == 0) begin
          need[b] = 1;
        end
      end
    end
  endfunction

  always @(posedge clk) begin : dispatch
    int      available [BANKS_PER_ROW];
    int      need [BANKS_PER_ROW];
    logic    go;
    beat_t   beat;
    record_t record;
    if (rst) begin
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        credit_count[b] = QUEUE_ENTRIES;
      end
      window_count = 0;
      window_peak = 0;
      active_copy = 1'b0;
      drain_outstanding = 1'b0;
      in_lane_valid <= '0;
      in_token <= '0;
      record_valid_pipe <= '0;
      flip_pipe <= '0;
    end else begin
      go = 1'b0;
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        available[b] = credit_count[b] + int'(credit[b]);
        if (credit[b]) begin
          credit_time[b].push_back(cycle);
        end
      end
      if (beat_source.size() != 0 && init_done_dispatch && window_count < WINDOW
          && random_below(100) >= source_stall_pct) begin
        beat = beat_source[0];
        beat_entries(beat, need);
        go = !(beat.marker && drain_outstanding);
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          if (available[b] < need[b]) begin
            go = 1'b0;
          end
        end
      end
      if (go) begin
        void'(beat_source.pop_front());
        in_lane_valid <= beat.lane_valid;
        in_bank <= beat.bank;
        in_pinc <= beat.pinc;
        in_binc <= beat.binc;
        in_token <= beat.marker ? '1 : '0;
        record.index = beats_dispatched;
        record.combined = beat.combined;
        record.lane_valid = beat.lane_valid;
        record.bank = beat.bank;
        record.expected = '0;
        for (int l = 0; l < LANES; l++) begin
          in_addr[l] <= {active_copy, beat.slot[l]};
          if (beat.lane_valid[l]) begin
            ref_mem[active_copy][beat.bank[l]][beat.slot[l]] =
              saturating_add(ref_mem[active_copy][beat.bank[l]][beat.slot[l]], int'(beat.pinc[l]), int'(beat.binc[l]));
            record.expected[l] = ref_mem[active_copy][beat.bank[l]][beat.slot[l]];
          end
        end
        record_valid_pipe[0] <= 1'b1;
        record_pipe[0] <= record;
        beats_dispatched++;
        dispatch_time.push_back(cycle);
        if (beat.marker) begin
          token_copy = active_copy;
          active_copy = ~active_copy;
          drain_outstanding = 1'b1;
          markers_dispatched++;
        end
        flip_pipe[0] <= beat.marker;
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          credit_count[b] = available[b] - need[b];
        end
      end else begin
        in_lane_valid <= '0;
        in_token <= '0;
        in_bank <= {LANES{BANK_BITS'(random32())}};
        in_addr <= {LANES{ADDR_BITS'(random32())}};
        in_pinc <= {LANES{PINC_BITS'(random32())}};
        in_binc <= {LANES{BINC_BITS'(random32())}};
        record_valid_pipe[0] <= 1'b0;
        flip_pipe[0] <= 1'b0;
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          credit_count[b] = available[b];
        end
      end
      window_count = window_count + int'(go) - int'(popped_pipe[TRANSPORT_STAGES-1]);
      if (window_count > window_peak) begin
        window_peak = window_count;
      end
      if (done_pipe[TRANSPORT_STAGES-1]) begin
        drain_outstanding = 1'b0;
      end
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        if (credit_count[b] > QUEUE_ENTRIES) begin
          fail($sformatf("bank %0d returned more credits than its queue holds", b));
        end
      end
      for (int s = 1; s < TRANSPORT_STAGES; s++) begin
        record_valid_pipe[s] <= record_valid_pipe[s-1];
        record_pipe[s] <= record_pipe[s-1];
        flip_pipe[s] <= flip_pipe[s-1];
      end
    end
  end

  // merger model: pops the head beat once its banks have their results
  logic [MAX_LAG:0][BANKS_PER_ROW-1:0] pulse_pipe;
  int                                  waiting [BANKS_PER_ROW];
  logic [TAKE_STAGES-1:0]              take_valid;
  record_t                             take_pipe [TAKE_STAGES];

  always @(posedge clk) begin : merger
    int      available [BANKS_PER_ROW];
    int      need [BANKS_PER_ROW];
    logic    go;
    record_t head;
    word_t   got;
    if (rst) begin
      records.delete();
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        waiting[b] = 0;
      end
      pulse_pipe <= '0;
      pop_lane0 <= '0;
      pop_lane1 <= '0;
      take_valid <= '0;
      popped_pipe <= '0;
    end else begin
      if (record_valid_pipe[TRANSPORT_STAGES-1]) begin
        records.push_back(record_pipe[TRANSPORT_STAGES-1]);
      end
      pulse_pipe[0] <= result_pulse;
      for (int s = 1; s <= MAX_LAG; s++) begin
        pulse_pipe[s] <= pulse_pipe[s-1];
      end
      go = 1'b0;
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        available[b] = waiting[b] + int'(pulse_pipe[pop_lag][b]);
        need[b] = 0;
      end
      if (records.size() != 0 && !hold_pops && random_below(100) >= hold_pct) begin
        head = records[0];
        for (int l = 0; l < LANES; l++) begin
          if (head.lane_valid[l]) begin
            need[head.bank[l]]++;
          end
        end
        go = 1'b1;
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          if (available[b] < need[b]) begin
            go = 1'b0;
          end
        end
      end
      if (go) begin
        void'(records.pop_front());
        pop_lane0 <= head.lane_valid[0] ? BANKS_PER_ROW'(1) << head.bank[0] : '0;
        pop_lane1 <= head.lane_valid[1] ? BANKS_PER_ROW'(1) << head.bank[1] : '0;
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          waiting[b] = available[b] - need[b];
        end
      end else begin
        pop_lane0 <= '0;
        pop_lane1 <= '0;
        for (int b = 0; b < BANKS_PER_ROW; b++) begin
          waiting[b] = available[b];
        end
      end
      take_valid[0] <= go;
      take_pipe[0] <= head;
      popped_pipe[0] <= go;
      for (int s = 1; s < TAKE_STAGES; s++) begin
        take_valid[s] <= take_valid[s-1];
        take_pipe[s] <= take_pipe[s-1];
      end
      for (int s = 1; s < TRANSPORT_STAGES; s++) begin
        popped_pipe[s] <= popped_pipe[s-1];
      end

      // results two edges after the pop
      if (take_valid[TAKE_STAGES-1]) begin
        for (int l = 0; l < LANES; l++) begin
          got = lane_result[l];
          if (take_pipe[TAKE_STAGES-1].lane_valid[l]) begin
            results_checked++;
            if (got !== take_pipe[TAKE_STAGES-1].expected[l]) begin
              fail($sformatf("beat %0d lane %0d bank %0d: result %h, expected %h",
                             take_pipe[TAKE_STAGES-1].index, l, take_pipe[TAKE_STAGES-1].bank[l],
                             got, take_pipe[TAKE_STAGES-1].expected[l]));
            end
          end else if (got !== '0) begin
            fail($sformatf("beat %0d lane %0d: bus not idle (%h)", take_pipe[TAKE_STAGES-1].index, l, got));
          end
        end
      end
    end
  end

  // drain engine model: initialization pass, token wait, drain requests
  drain_state_t                  drain_state;
  int                            init_address;
  int                            wait_count;
  int                            drain_beat;
  logic                          drain_copy;
  logic [BANKS_PER_ROW-1:0]      tokens_seen;
  logic [CAPTURE_STAGES-1:0]     capture_valid;
  capture_t                      capture_pipe [CAPTURE_STAGES];

  always @(posedge clk) begin : drain
    capture_t capture;
    int       bank;
    int       slot;
    word_t    got;
    if (rst) begin
      drain_state <= INIT_PASS;
      init_address <= 0;
      wait_count <= 0;
      drain_beat <= 0;
      tokens_seen <= '0;
      mnt_valid <= 1'b0;
      capture_valid <= '0;
      done_pipe <= '0;
      init_done_pipe <= '0;
    end else begin
      mnt_valid <= 1'b0;
      mnt_kind <= 1'(random32());
      mnt_bank_mask <= BANKS_PER_ROW'(random32());
      mnt_addr <= ADDR_BITS'(random32());
      capture_valid[0] <= 1'b0;
      done_pipe[0] <= 1'b0;
      tokens_seen <= tokens_seen | token_retired;
      case (drain_state)
        INIT_PASS: begin
          mnt_valid <= 1'b1;
          mnt_kind <= MNT_INIT;
          mnt_bank_mask <= '1;
          mnt_addr <= ADDR_BITS'(init_address);
          init_address <= init_address + 1;
          if (init_address == 2 * SLOTS - 1) begin
            drain_state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          wait_count <= wait_count + 1;
          if (wait_count == 8) begin
            init_done_pipe[0] <= 1'b1;
            drain_state <= IDLE;
          end
        end
        IDLE: begin
          if (flip_pipe[TRANSPORT_STAGES-1]) begin
            drain_copy <= token_copy;
            drain_state <= WAIT_TOKENS;
          end else if (drain_command) begin
            drain_copy <= drain_command_copy;
            drain_state <= DRAINING;
            drain_beat <= 0;
            drain_first_cycle = -1;
          end
        end
        WAIT_TOKENS: begin
          if (&(tokens_seen | token_retired)) begin
            tokens_seen <= '0;
            drain_state <= DRAINING;
            drain_beat <= 0;
            drain_first_cycle = -1;
          end
        end
        DRAINING: begin
          if (random_below(100) >= drain_gap_pct) begin
            mnt_valid <= 1'b1;
            mnt_kind <= MNT_DRAIN;
            mnt_bank_mask <= (drain_beat % 2 == 1) ? 8'hF0 : 8'h0F;
            mnt_addr <= {drain_copy, SLOT_BITS'(drain_beat / 2)};
            capture.beat = 8'(drain_beat);
            for (int j = 0; j < POSITIONS; j++) begin
              bank = j + POSITIONS * (drain_beat % 2);
              slot = drain_beat / 2;
              capture.expected[j] = ref_mem[drain_copy][bank][slot];
              ref_mem[drain_copy][bank][slot] = '0;
            end
            capture_valid[0] <= 1'b1;
            capture_pipe[0] <= capture;
            if (drain_first_cycle < 0) begin
              drain_first_cycle = cycle;
            end
            drain_last_cycle = cycle;
            drain_beat <= drain_beat + 1;
            if (drain_beat == ROW_BEATS - 1) begin
              drain_state <= DRAIN_WAIT;
            end
          end
        end
        DRAIN_WAIT: begin
          if (capture_valid == '0) begin
            done_pipe[0] <= 1'b1;
            drain_state <= IDLE;
          end
        end
        default: begin
          drain_state <= IDLE;
        end
      endcase

      for (int s = 1; s < CAPTURE_STAGES; s++) begin
        capture_valid[s] <= capture_valid[s-1];
        capture_pipe[s] <= capture_pipe[s-1];
      end
      for (int s = 1; s < TRANSPORT_STAGES; s++) begin
        done_pipe[s] <= done_pipe[s-1];
        init_done_pipe[s] <= init_done_pipe[s-1];
      end

      // drained words six edges after the request
      if (capture_valid[CAPTURE_STAGES-1]) begin
        for (int j = 0; j < POSITIONS; j++) begin
          got = drain_data[j*WORD_BITS +: WORD_BITS];
          buckets_drained++;
          if (got !== capture_pipe[CAPTURE_STAGES-1].expected[j]) begin
            fail($sformatf("drain beat %0d position %0d: %h, expected %h",
                           capture_pipe[CAPTURE_STAGES-1].beat, j, got,
                           capture_pipe[CAPTURE_STAGES-1].expected[j]));
          end
        end
      end else if (drain_data !== '0) begin
        fail("drain bus not idle");
      end
    end
  end

  // per-bank probes: SRAM access, token retire check, queue bounds
  logic [BANKS_PER_ROW-1:0] preload_request = '0;
  logic [ADDR_BITS-1:0]     preload_address [BANKS_PER_ROW];
  word_t                    preload_word [BANKS_PER_ROW];
  logic                     fill_junk = 1'b0;
  int                       queue_level [BANKS_PER_ROW];
  int                       completion_level [BANKS_PER_ROW];
  int                       completion_peak [BANKS_PER_ROW];
  logic [BANKS_PER_ROW-1:0] bank_busy;

  for (genvar b = 0; b < BANKS_PER_ROW; b++) begin : g_probe
    assign queue_level[b] = int'(dut.g_bank[b].u_bank.queue_count);
    assign completion_level[b] = int'(dut.g_bank[b].u_bank.completion_count);
    assign bank_busy[b] = (queue_level[b] != 0)
                        | dut.g_bank[b].u_bank.r1_update | dut.g_bank[b].u_bank.r1_token
                        | dut.g_bank[b].u_bank.r1_drain | dut.g_bank[b].u_bank.r1_init
                        | dut.g_bank[b].u_bank.r2_update | dut.g_bank[b].u_bank.r2_token
                        | dut.g_bank[b].u_bank.r2_drain | dut.g_bank[b].u_bank.r2_init
                        | dut.g_bank[b].u_bank.r3_write | dut.g_bank[b].u_bank.r3_token
                        | (completion_level[b] != 0);

    always @(negedge clk) begin
      if (preload_request[b]) begin
        dut.g_bank[b].u_bank.u_ram.u_macro.memory[preload_address[b]] = preload_word[b];
        preload_request[b] = 1'b0;
      end
      if (fill_junk) begin
        for (int a = 0; a < 2 * SLOTS; a++) begin
          dut.g_bank[b].u_bank.u_ram.u_macro.memory[a] = {random32(), random32()} | 64'h1;
        end
      end
    end

    // Every write of the closing block must be in the SRAM at the edge where
    // the bank's own retire register is set.
    always @(posedge clk) begin
      word_t got;
      if (!rst) begin
        if (dut.g_bank[b].u_bank.token_retired) begin
          token_checks++;
          for (int s = 0; s < SLOTS; s++) begin
            got = dut.g_bank[b].u_bank.u_ram.u_macro.memory[{token_copy, SLOT_BITS'(s)}];
            if (got !== ref_mem[token_copy][b][s]) begin
              fail($sformatf("bank %0d retired its token before slot %0d of copy %0d was written (%h, expected %h)",
                             b, s, token_copy, got, ref_mem[token_copy][b][s]));
            end
          end
        end
        if (queue_level[b] > QUEUE_ENTRIES) begin
          fail($sformatf("bank %0d queue holds %0d entries", b, queue_level[b]));
        end
        if (completion_level[b] > COMPLETION_ENTRIES) begin
          fail($sformatf("bank %0d completion queue holds %0d entries", b, completion_level[b]));
        end
        if (completion_level[b] > completion_peak[b]) begin
          completion_peak[b] = completion_level[b];
        end
      end
    end
  end

  // stimulus
  function automatic logic [BANK_BITS-1:0] bank_of(int bucket);
    return BANK_BITS'(bucket);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(int bucket);
    return SLOT_BITS'(bucket >> BANK_BITS);
  endfunction

  function automatic int bucket_at(int bank, int slot);
    return (slot << BANK_BITS) | bank;
  endfunction

  // Two lanes on one bucket become one lane-0 update, as the combiner does.
  task automatic push_beat(logic valid0, int bucket0, int length0,
                           logic valid1, int bucket1, int length1, logic marker);
    beat_t beat;
    beat = '0;
    beat.marker = marker;
    if (valid0 && valid1 && bucket0 == bucket1) begin
      beat.combined = 1'b1;
      beat.lane_valid = 2'b01;
      beat.bank[0] = bank_of(bucket0);
      beat.slot[0] = slot_of(bucket0);
      beat.pinc[0] = 2'd2;
      beat.binc[0] = BINC_BITS'(length0 + length1);
    end else begin
      beat.lane_valid = {valid1, valid0};
      beat.bank[0] = bank_of(bucket0);
      beat.slot[0] = slot_of(bucket0);
      beat.pinc[0] = 2'd1;
      beat.binc[0] = BINC_BITS'(length0);
      beat.bank[1] = bank_of(bucket1);
      beat.slot[1] = slot_of(bucket1);
      beat.pinc[1] = 2'd1;
      beat.binc[1] = BINC_BITS'(length1);
    end
    if (beat.lane_valid != 2'b00 || marker) begin
      beat_source.push_back(beat);
    end
  endtask

  function automatic int random_length();
    return random_below(16384);
  endfunction

  // Requests to the probes change just after a rising edge, away from the
  // falling edge at which the probes act.
  task automatic preload(int bank, logic copy, int slot, word_t word);
    @(posedge clk);
    #1;
    preload_address[bank] = {copy, SLOT_BITS'(slot)};
    preload_word[bank] = word;
    preload_request[bank] = 1'b1;
    ref_mem[copy][bank][slot] = word;
    wait (!preload_request[bank]);
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 24) begin
      @(negedge clk);
      guard++;
      if (beat_source.size() == 0 && records.size() == 0 && window_count == 0 && !drain_outstanding
          && drain_state == IDLE && !drain_command && bank_busy == '0 && take_valid == '0
          && capture_valid == '0 && record_valid_pipe == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (guard > 200000) begin
        fail("time-out waiting for the row to drain");
        break;
      end
    end
  endtask

  task automatic close_block();
    push_beat(1'b0, 0, 0, 1'b0, 0, 0, 1'b1);
    wait_idle();
  endtask

  task automatic drain_copy_now(logic copy);
    @(negedge clk);
    drain_command_copy = copy;
    drain_command = 1'b1;
    wait (drain_state == DRAINING);
    @(negedge clk);
    drain_command = 1'b0;
    wait_idle();
  endtask

  task automatic clear_measurements();
    for (int b = 0; b < BANKS_PER_ROW; b++) begin
      credit_time[b].delete();
      completion_peak[b] = 0;
    end
    dispatch_time.delete();
  endtask

  // Issue rate of one bank from its credit pulses, skipping the fill and
  // the tail of a burst.
  function automatic real issue_rate(int bank, int skip, output int longest_gap);
    int first;
    int last;
    longest_gap = 0;
    if (credit_time[bank].size() < 2 * skip + 2) begin
      return 0.0;
    end
    first = skip;
    last = credit_time[bank].size() - 1 - skip;
    for (int i = first + 1; i <= last; i++) begin
      if (credit_time[bank][i] - credit_time[bank][i-1] > longest_gap) begin
        longest_gap = credit_time[bank][i] - credit_time[bank][i-1];
      end
    end
    return real'(last - first) / real'(credit_time[bank][last] - credit_time[bank][first]);
  endfunction

  function automatic real dispatch_rate(int skip);
    int first;
    int last;
    if (dispatch_time.size() < 2 * skip + 2) begin
      return 0.0;
    end
    first = skip;
    last = dispatch_time.size() - 1 - skip;
    return real'(last - first) / real'(dispatch_time[last] - dispatch_time[first]);
  endfunction

  logic measure_only = 1'b0;

  task automatic check_rate(string label, int bank, int skip, real minimum);
    real rate;
    int  gap;
    rate = issue_rate(bank, skip, gap);
    $display("  %s: bank %0d issues %0.3f per cycle (longest gap %0d), completion peak %0d",
             label, bank, rate, gap, completion_peak[bank]);
    if (!measure_only && rate < minimum) begin
      fail($sformatf("%s: issue rate %0.3f below %0.3f", label, rate, minimum));
    end
  endtask

  // reset, junk in every SRAM word, then the initialization pass
  task automatic start_test();
    @(negedge clk);
    rst = 1'b1;
    hold_pops = 1'b0;
    hold_pct = 0;
    source_stall_pct = 0;
    drain_gap_pct = 0;
    drain_command = 1'b0;
    beat_source.delete();
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANKS_PER_ROW; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          ref_mem[c][b][s] = '0;
        end
      end
    end
    @(posedge clk);
    #1;
    fill_junk = 1'b1;
    @(posedge clk);
    #1;
    fill_junk = 1'b0;
    wait_cycles(4);
    rst = 1'b0;
    wait (init_done_dispatch);
    @(negedge clk);
    clear_measurements();
  endtask

  // Both copies are closed and drained, so the drain compares every bucket.
  task automatic finish_test();
    wait_idle();
    close_block();
    close_block();
    for (int b = 0; b < BANKS_PER_ROW; b++) begin
      if (credit_count[b] != QUEUE_ENTRIES) begin
        fail($sformatf("bank %0d ends with %0d credits", b, credit_count[b]));
      end
      if (queue_level[b] != 0 || completion_level[b] != 0) begin
        fail($sformatf("bank %0d ends with entries left", b));
      end
    end
  endtask

  // directed and random cases
  task automatic test_init_zero();
    drain_copy_now(1'b0);
    drain_copy_now(1'b1);
    for (int i = 0; i < 64; i++) begin
      push_beat(1'b1, random_below(512), random_length(), 1'b1, random_below(512), random_length(), 1'b0);
    end
  endtask

  task automatic test_same_bucket();
    int bucket;
    bucket = bucket_at(5, 43);
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, bucket, random_length(), 1'b0, 0, 0, 1'b0);
    end
    wait_idle();
    check_rate("one bucket, lane 0", 5, 20, 1.0);
    $display("  one bucket, lane 0: %0.3f beats per cycle", dispatch_rate(20));
    clear_measurements();
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, bucket, random_length(), 1'b1, bucket, random_length(), 1'b0);
    end
    wait_idle();
    check_rate("one bucket, combined", 5, 20, 1.0);
    clear_measurements();
    for (int i = 0; i < 200; i++) begin
      push_beat(1'b0, 0, 0, 1'b1, bucket, random_length(), 1'b0);
    end
    wait_idle();
    check_rate("one bucket, lane 1", 5, 20, 1.0);
  endtask

  task automatic test_collide();
    int x;
    int y;
    real beats;
    x = bucket_at(3, 10);
    y = bucket_at(3, 42);
    for (int i = 0; i < 400; i++) begin
      push_beat(1'b1, x, random_length(), 1'b1, y, random_length(), 1'b0);
    end
    wait_idle();
    check_rate("collide x,y", 3, 20, 1.0);
    beats = dispatch_rate(20);
    $display("  collide x,y: %0.3f beats, %0.3f descriptors per cycle, window peak %0d",
             beats, 2.0 * beats, window_peak);
  endtask

  task automatic test_xyzx();
    int bucket [4];
    for (int i = 0; i < 4; i++) begin
      bucket[i] = bucket_at(6, 7 + 13 * i);
    end
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, bucket[i % 3], random_length(), 1'b0, 0, 0, 1'b0);
    end
    wait_idle();
    check_rate("x,y,z,x", 6, 20, 1.0);
    clear_measurements();
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, bucket[(2 * i) % 3], random_length(), 1'b1, bucket[(2 * i + 1) % 3], random_length(), 1'b0);
    end
    wait_idle();
    check_rate("x,y,z,x in colliding beats", 6, 20, 1.0);
    for (int i = 0; i < 400; i++) begin
      push_beat(1'b1, bucket[random_below(4)], random_length(), random_below(2) == 1, bucket[random_below(4)],
                random_length(), 1'b0);
    end
  endtask

  task automatic test_spread();
    for (int i = 0; i < 400; i++) begin
      push_beat(1'b1, bucket_at(0, random_below(64)), random_length(), 1'b1, bucket_at(1, random_below(64)),
                random_length(), 1'b0);
    end
    wait_idle();
    check_rate("spread, lane 0", 0, 20, 1.0);
    check_rate("spread, lane 1", 1, 20, 1.0);
    $display("  spread: %0.3f beats per cycle, window peak %0d", dispatch_rate(20), window_peak);
    for (int i = 0; i < 400; i++) begin
      push_beat(1'b1, bucket_at(i % 8, random_below(64)), random_length(), 1'b1,
                bucket_at((i + 3) % 8, random_below(64)), random_length(), 1'b0);
    end
  endtask

  task automatic test_saturation();
    int a;
    int b;
    int c;
    a = bucket_at(6, 5);
    b = bucket_at(2, 9);
    c = bucket_at(7, 63);
    preload(6, 1'b0, 5, {24'hFF_FFFD, 40'hFF_FFFF_0000});
    preload(2, 1'b0, 9, {24'hFF_FFF0, 40'hFF_FFFF_C000});
    preload(7, 1'b0, 63, {24'hFF_FFFE, 40'h00_0000_0000});
    for (int i = 0; i < 6; i++) begin
      push_beat(1'b1, a, 16383, 1'b1, a, 16383, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      push_beat(1'b1, b, 16383, 1'b1, c, 100, 1'b0);
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      push_beat(1'b1, a, 1, 1'b0, 0, 0, 1'b0);
      push_beat(1'b1, b, 1, 1'b1, c, 1, 1'b0);
    end
    wait_idle();
    if (ref_mem[0][6][5] != '1 || ref_mem[0][2][9][BYTE_BITS-1:0] != '1
        || ref_mem[0][7][63][WORD_BITS-1:BYTE_BITS] != '1) begin
      fail("saturation case did not reach all ones in the reference");
    end
  endtask

  task automatic test_token();
    int x;
    int y;
    x = bucket_at(2, 20);
    y = bucket_at(2, 21);
    hold_pops = 1'b1;
    for (int i = 0; i < 12; i++) begin
      push_beat(1'b1, x, random_length(), 1'b1, y, random_length(), 1'b0);
    end
    push_beat(1'b1, x, random_length(), 1'b1, y, random_length(), 1'b1);
    wait_cycles(60);
    hold_pops = 1'b0;
    wait_idle();
    for (int i = 0; i < 20; i++) begin
      push_beat(1'b1, bucket_at(i % 8, 3), random_length(), 1'b1, bucket_at(i % 8, 4), random_length(), 1'b0);
    end
    push_beat(1'b1, bucket_at(4, 9), random_length(), 1'b1, bucket_at(4, 9), random_length(), 1'b1);
    wait_idle();
    wait_cycles(20);
    push_beat(1'b1, bucket_at(1, 33), random_length(), 1'b1, bucket_at(5, 34), random_length(), 1'b1);
    wait_idle();
  endtask

  task automatic test_drain_interleave();
    int cycles;
    for (int i = 0; i < 300; i++) begin
      push_beat(1'b1, random_below(512), random_length(), 1'b1, random_below(512), random_length(), 1'b0);
    end
    push_beat(1'b1, random_below(512), random_length(), 1'b1, random_below(512), random_length(), 1'b1);
    for (int i = 0; i < 600; i++) begin
      push_beat(1'b1, random_below(512), random_length(), 1'b1, random_below(512), random_length(), 1'b0);
    end
    wait_idle();
    cycles = drain_last_cycle - drain_first_cycle + 1;
    $display("  drain beside updates: %0d requests in %0d cycles", ROW_BEATS, cycles);
    if (cycles != ROW_BEATS) begin
      fail("drain requests did not go out one a cycle");
    end
  endtask

  task automatic test_completion_full();
    int issued;
    hold_pops = 1'b1;
    for (int i = 0; i < 30; i++) begin
      push_beat(1'b1, bucket_at(1, random_below(64)), random_length(), 1'b0, 0, 0, 1'b0);
    end
    wait_cycles(60);
    issued = credit_time[1].size();
    wait_cycles(40);
    $display("  completion full: %0d results held, %0d entries queued, %0d issues while held",
             completion_level[1], queue_level[1], credit_time[1].size() - issued);
    if (completion_level[1] != COMPLETION_ENTRIES || queue_level[1] == 0 || credit_time[1].size() != issued) begin
      fail("bank with a full completion queue did not stop issuing at the queue limit");
    end
    hold_pops = 1'b0;
    wait_idle();
  endtask

  task automatic test_random(int beats);
    int hot [6];
    int mode;
    for (int i = 0; i < 6; i++) begin
      hot[i] = random_below(512);
    end
    for (int i = 0; i < beats; i++) begin
      if (i % 250 == 0) begin
        wait_idle();
        source_stall_pct = random_below(3) * 20;
        hold_pct = random_below(3) * 25;
        drain_gap_pct = random_below(2) * 30;
        pop_lag = random_below(4);
        mode = random_below(3);
      end
      if (mode == 0) begin
        push_beat(random_below(4) != 0, random_below(512), random_length(), random_below(4) != 0,
                  random_below(512), random_length(), random_below(150) == 0);
      end else if (mode == 1) begin
        push_beat(random_below(4) != 0, hot[random_below(6)], random_length(), random_below(4) != 0,
                  hot[random_below(6)], random_length(), random_below(150) == 0);
      end else begin
        push_beat(1'b1, bucket_at(random_below(2), random_below(4)), random_length(), 1'b1,
                  bucket_at(random_below(2), random_below(4)), random_length(), random_below(150) == 0);
      end
    end
    wait_idle();
    pop_lag = 0;
  endtask

  // rate cases alone, for depth sweeps
  task automatic test_rates();
    test_same_bucket();
    wait_idle();
    clear_measurements();
    test_collide();
    wait_idle();
    clear_measurements();
    for (int i = 0; i < 400; i++) begin
      push_beat(1'b1, bucket_at(0, random_below(64)), random_length(), 1'b1, bucket_at(1, random_below(64)),
                random_length(), 1'b0);
    end
    wait_idle();
    check_rate("spread, lane 0", 0, 20, 1.0);
    check_rate("spread, lane 1", 1, 20, 1.0);
  endtask

  string test_list [$] = '{"init_zero", "same_bucket", "collide", "xyzx", "spread", "saturation", "token",
                           "drain_interleave", "completion_full", "random"};
  int passed = 0;
  int failed = 0;
  string missed = "";

  task automatic run_test(string name);
    int errors_before;
    int tokens_before;
    int markers_before;
    errors_before = errors;
    $display("test %s", name);
    start_test();
    tokens_before = token_checks;
    markers_before = markers_dispatched;
    case (name)
      "init_zero": test_init_zero();
      "same_bucket": test_same_bucket();
      "collide": test_collide();
      "xyzx": test_xyzx();
      "spread": test_spread();
      "saturation": test_saturation();
      "token": test_token();
      "drain_interleave": test_drain_interleave();
      "completion_full": test_completion_full();
      "random": test_random(20000);
      "rates": test_rates();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_test();
    if (token_checks - tokens_before != BANKS_PER_ROW * (markers_dispatched - markers_before)) begin
      fail("token retire pulses do not match the markers");
    end
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      missed = {missed, " ", name};
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    string test_name;
    int    seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed);
      void'(random32());
    end
    if ($test$plusargs("measure_only")) begin
      measure_only = 1'b1;
    end
    if (!$value$plusargs("pop_lag=%d", pop_lag)) begin
      pop_lag = 0;
    end
    beats_dispatched = 0;
    results_checked = 0;
    buckets_drained = 0;
    token_checks = 0;
    markers_dispatched = 0;
    $display("fsb_row bench: QUEUE_ENTRIES %0d, COMPLETION_ENTRIES %0d, merger lag %0d",
             QUEUE_ENTRIES, COMPLETION_ENTRIES, pop_lag);
    if ($value$plusargs("test=%s", test_name)) begin
      test_list = '{test_name};
    end
    foreach (test_list[i]) begin
      run_test(test_list[i]);
    end
    $display("%0d beats, %0d lane results, %0d drained buckets, %0d token retires checked",
             beats_dispatched, results_checked, buckets_drained, token_checks);
    if (failed != 0) begin
      $display("missed:%s", missed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "fsb_row bench failed");
    end
    $finish;
  end

endmodule
