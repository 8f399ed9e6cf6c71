// Unit testbench of the result merger with behavioural banks, completion queues and dispatch
module fsb_merger_tb;
  import fsb_pkg::*;

  localparam int STREAM_BEATS = 3000;
  localparam int COLLIDE_BEATS = 2000;
  localparam int STALL_CYCLES = 800;
  localparam int RANDOM_BEATS = 40000;

  typedef struct packed {
    logic [LANES-1:0]                           lane_valid;
    logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]  bank;
    logic [ROWS-1:0]                            combined;
    logic [LANES-1:0][FP_BITS-1:0]              fp;
    logic                                       set;
    logic [31:0]                                number;
  } beat_t;

  logic                                        clk = 1'b0;
  logic                                        rst;
  logic                                        rec_valid;
  logic [LANES-1:0]                            rec_lane_valid;
  logic [ROWS-1:0][LANES-1:0][BANK_BITS-1:0]   rec_bank;
  logic [ROWS-1:0]                             rec_combined;
  logic [LANES-1:0][FP_BITS-1:0]               rec_fp;
  logic                                        rec_set;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]          result_pulse;
  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   lane_result;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]          pop_lane0;
  logic [ROWS-1:0][BANKS_PER_ROW-1:0]          pop_lane1;
  logic                                        beat_popped;
  logic                                        beat_valid;
  logic [LANES-1:0]                            beat_lane_valid;
  logic [LANES-1:0][FP_BITS-1:0]               beat_fp;
  logic                                        beat_set;
  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0]   beat_result;
  logic [1:0]                                  set_pending;

  fsb_merger dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rec_valid(rec_valid),
    .rec_lane_valid(rec_lane_valid),
    .rec_bank(rec_bank),
    .rec_combined(rec_combined),
    .rec_fp(rec_fp),
    .rec_set(rec_set),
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

  always #5 clk = ~clk;

  // test phases
  typedef enum int {PHASE_IDLE, PHASE_STREAM, PHASE_COLLIDE, PHASE_STALL, PHASE_RANDOM} phase_t;
  phase_t phase = PHASE_IDLE;
  int beats_to_send = 0;
  int stall_row = 0;
  int stall_bank = 0;
  bit stall_on = 0;
  int stall_percent = 0;

  longint cycle = 0;
  int errors = 0;
  int beats_sent = 0;
  int beats_checked = 0;
  int double_pops = 0;
  int max_waiting = 0;
  int min_pop_delay = 1000;
  bit set_now = 0;

  // dispatch side: window count, record delay of two stages, bank queues
  int window = 0;
  logic [1:0] popped_delay;
  beat_t record_stage [3];
  logic [2:0] record_stage_valid;
  beat_t expected [$];

  // per bank: queued entries, updates in flight, completion queue
  typedef struct packed {
    logic [WORD_BITS-1:0] tag;
    longint               ready;
  } work_t;
  class work_fifo;
    work_t items [64];
    int head = 0;
    int tail = 0;

    function int size();
      return tail - head;
    endfunction

    function void push(work_t item);
      items[tail % 64] = item;
      tail++;
    endfunction

    function work_t pop();
      work_t item;
      item = items[head % 64];
      head++;
      return item;
    endfunction

    function work_t peek_at(int position);
      return items[(head + position) % 64];
    endfunction

    function void drop();
      head++;
    endfunction

    function void clear();
      head = 0;
      tail = 0;
    endfunction
  endclass

  work_fifo queue [ROWS][BANKS_PER_ROW];
  work_fifo flight [ROWS][BANKS_PER_ROW];
  work_fifo completion [ROWS][BANKS_PER_ROW];

  logic [ROWS-1:0][LANES-1:0][WORD_BITS-1:0] bus;
  int set_count [2];
  longint pop_time [$];

  function automatic logic [WORD_BITS-1:0] tag_of(logic [31:0] number, int row, int lane);
    return {number, 8'(row), 8'(lane), 16'hA5C3};
  endfunction

  function automatic beat_t make_beat();
    beat_t beat;
    beat.number = beats_sent;
    beat.set = set_now;
    beat.fp[0] = FP_BITS'({$urandom, $urandom});
    beat.fp[1] = FP_BITS'({$urandom, $urandom});
    case (phase)
      PHASE_STREAM: begin
        beat.lane_valid = 2'b11;
        for (int row = 0; row < ROWS; row++) begin
          beat.bank[row][0] = BANK_BITS'(beats_sent * 2 + row);
          beat.bank[row][1] = BANK_BITS'(beats_sent * 2 + row + 1);
        end
        beat.combined = '0;
      end
      PHASE_COLLIDE: begin
        beat.lane_valid = 2'b11;
        for (int row = 0; row < ROWS; row++) begin
          beat.bank[row][0] = BANK_BITS'(beats_sent / 3 + row);
          beat.bank[row][1] = beat.bank[row][0];
        end
        beat.combined = ROWS'($urandom_range(7) == 0 ? $urandom : 0);
      end
      PHASE_STALL: begin
        beat.lane_valid = 2'($urandom);
        for (int row = 0; row < ROWS; row++) begin
          beat.bank[row][0] = BANK_BITS'($urandom_range(6, 5));
          beat.bank[row][1] = BANK_BITS'($urandom_range(6, 5));
        end
        beat.combined = beat.lane_valid == 2'b11 ? ROWS'($urandom) : '0;
      end
      default: begin
        beat.lane_valid = 2'($urandom);
        for (int row = 0; row < ROWS; row++) begin
          beat.bank[row][0] = BANK_BITS'($urandom);
          beat.bank[row][1] = $urandom_range(3) == 0 ? beat.bank[row][0] : BANK_BITS'($urandom);
        end
        beat.combined = beat.lane_valid == 2'b11 ? ROWS'($urandom) : '0;
      end
    endcase
    return beat;
  endfunction

  function automatic bit dispatch_wanted();
    case (phase)
      PHASE_STREAM: return 1'b1;
      PHASE_COLLIDE: return 1'b1;
      PHASE_STALL: return $urandom_range(3) != 0;
      PHASE_RANDOM: return $urandom_range(99) < 70;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit bank_may_start(int row, int bank);
    if (phase == PHASE_STALL && stall_on && row == stall_row && bank == stall_bank) begin
      return 1'b0;
    end
    if (phase == PHASE_RANDOM) begin
      return $urandom_range(99) >= stall_percent;
    end
    return 1'b1;
  endfunction

  // dispatch: a beat leaves while the window has room, and its record reaches the merger two edges later
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      window = 0;
      popped_delay <= '0;
      record_stage_valid <= '0;
    end else begin
      bit dispatch;
      beat_t beat;
      dispatch = beats_to_send > 0 && window < WINDOW && dispatch_wanted();
      if (popped_delay[1]) begin
        window--;
      end
      popped_delay <= {popped_delay[0], beat_popped};
      record_stage_valid <= {record_stage_valid[1:0], dispatch};
      record_stage[1] <= record_stage[0];
      record_stage[2] <= record_stage[1];
      if (dispatch) begin
        beat = make_beat();
        record_stage[0] <= beat;
        expected.push_back(beat);
        window++;
        beats_sent++;
        beats_to_send--;
        for (int row = 0; row < ROWS; row++) begin
          if (beat.lane_valid[0]) begin
            queue[row][beat.bank[row][0]].push({tag_of(beat.number, row, 0), cycle + 3});
          end
          if (beat.lane_valid[1] && !beat.combined[row]) begin
            queue[row][beat.bank[row][1]].push({tag_of(beat.number, row, 1), cycle + 3});
          end
        end
      end
    end
  end

  assign rec_valid = record_stage_valid[2];
  assign rec_lane_valid = record_stage[2].lane_valid;
  assign rec_bank = record_stage[2].bank;
  assign rec_combined = record_stage[2].combined;
  assign rec_fp = record_stage[2].fp;
  assign rec_set = record_stage[2].set;

  // banks: the completion-queue heads gated by the pop commands, as the row bus sees them mid-cycle
  always @(negedge clk) begin
    bus = '0;
    if (!rst) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          if (completion[row][bank].size() >= int'(pop_lane0[row][bank]) + int'(pop_lane1[row][bank])) begin
            if (pop_lane0[row][bank] && pop_lane1[row][bank]) begin
              bus[row][0] = bus[row][0] | completion[row][bank].peek_at(0).tag;
              bus[row][1] = bus[row][1] | completion[row][bank].peek_at(1).tag;
            end else if (pop_lane0[row][bank]) begin
              bus[row][0] = bus[row][0] | completion[row][bank].peek_at(0).tag;
            end else if (pop_lane1[row][bank]) begin
              bus[row][1] = bus[row][1] | completion[row][bank].peek_at(0).tag;
            end
          end
        end
      end
    end
  end

  // banks at the edge: the mid-band register takes the bus and the popped entries leave, then
  // results are written and queued updates start
  always @(posedge clk) begin
    lane_result <= bus;
    if (rst) begin
      result_pulse <= '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          queue[row][bank].clear();
          flight[row][bank].clear();
          completion[row][bank].clear();
        end
      end
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
          int wanted;
          wanted = int'(pop_lane0[row][bank]) + int'(pop_lane1[row][bank]);
          if (completion[row][bank].size() < wanted) begin
            errors++;
            $display("ERROR: cycle %0d row %0d bank %0d popped %0d with %0d waiting", cycle, row, bank,
                     wanted, completion[row][bank].size());
          end else if (wanted > 0) begin
            // the pop register was loaded one edge before this one
            if (int'(cycle - completion[row][bank].peek_at(0).ready) - 1 < min_pop_delay) begin
              min_pop_delay = int'(cycle - completion[row][bank].peek_at(0).ready) - 1;
            end
            for (int count = 0; count < wanted; count++) begin
              completion[row][bank].drop();
            end
            if (wanted == 2) begin
              double_pops++;
            end
          end

          result_pulse[row][bank] <= 1'b0;
          if (flight[row][bank].size() > 0 && flight[row][bank].peek_at(0).ready == cycle) begin
            completion[row][bank].push(flight[row][bank].pop());
            result_pulse[row][bank] <= 1'b1;
          end
          if (completion[row][bank].size() > max_waiting) begin
            max_waiting = completion[row][bank].size();
          end

          if (queue[row][bank].size() > 0 && queue[row][bank].peek_at(0).ready <= cycle
              && flight[row][bank].size() + completion[row][bank].size() < COMPLETION_DEPTH
              && bank_may_start(row, bank)) begin
            work_t work;
            work = queue[row][bank].pop();
            work.ready = cycle + 2;
            flight[row][bank].push(work);
          end
        end
      end
    end
  end

  // outputs: beat order, data, latency and the pending flags
  always @(posedge clk) begin
    if (rst) begin
      set_count[0] = 0;
      set_count[1] = 0;
      pop_time.delete();
    end else begin
      if (rec_valid) begin
        set_count[rec_set]++;
      end
      if (beat_popped) begin
        pop_time.push_back(cycle);
      end else if (pop_lane0 != '0 || pop_lane1 != '0) begin
        errors++;
        $display("ERROR: cycle %0d pop command without beat_popped", cycle);
      end
      if (beat_valid) begin
        beat_t beat;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR: cycle %0d beat with nothing expected", cycle);
        end else begin
          beat = expected.pop_front();
          if (pop_time.size() == 0 || pop_time.pop_front() != cycle - 2) begin
            errors++;
            $display("ERROR: cycle %0d beat %0d not two edges after its pop", cycle, beat.number);
          end
          if (beat_lane_valid !== beat.lane_valid || beat_set !== beat.set
              || (beat.lane_valid[0] && beat_fp[0] !== beat.fp[0])
              || (beat.lane_valid[1] && beat_fp[1] !== beat.fp[1])) begin
            errors++;
            $display("ERROR: cycle %0d beat %0d record fields differ", cycle, beat.number);
          end
          for (int row = 0; row < ROWS; row++) begin
            if (beat.lane_valid[0] && beat_result[row][0] !== tag_of(beat.number, row, 0)) begin
              errors++;
              $display("ERROR: cycle %0d beat %0d row %0d lane 0: %h", cycle, beat.number, row, beat_result[row][0]);
            end
            if (beat.lane_valid[1]
                && beat_result[row][1] !== tag_of(beat.number, row, beat.combined[row] ? 0 : 1)) begin
              errors++;
              $display("ERROR: cycle %0d beat %0d row %0d lane 1: %h", cycle, beat.number, row, beat_result[row][1]);
            end
          end
          beats_checked++;
          set_count[beat.set]--;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int set = 0; set < 2; set++) begin
        if (set_pending[set] !== (set_count[set] != 0)) begin
          errors++;
          $display("ERROR: cycle %0d set_pending[%0d] is %b with %0d beats in the merger", cycle, set,
                   set_pending[set], set_count[set]);
        end
      end
    end
  end

  // pops counted over a window of cycles
  int pops_in_window = 0;
  always @(posedge clk) begin
    if (beat_popped) begin
      pops_in_window++;
    end
  end

  // every wait is bounded, so a merger that stops popping fails instead of hanging
  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (beats_to_send > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (beats_to_send > 0) begin
      errors++;
      $display("ERROR: dispatch still holds %0d beats after %0d cycles", beats_to_send, limit);
      beats_to_send = 0;
    end
  endtask

  task automatic run_phase(input phase_t next, input int count);
    phase = next;
    beats_to_send = count;
    wait_sent(20 * count);
  endtask

  task automatic drain(input int limit);
    int waited;
    phase = PHASE_IDLE;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d beats never left the merger", expected.size());
    end
  endtask

  task automatic check_empty(input string name);
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        if (completion[row][bank].size() != 0 || dut.waiting[row][bank] != '0) begin
          errors++;
          $display("ERROR: %s: row %0d bank %0d keeps %0d results (count %0d)", name, row, bank,
                   completion[row][bank].size(), dut.waiting[row][bank]);
        end
      end
    end
    if (set_pending != '0) begin
      errors++;
      $display("ERROR: %s: set_pending still %b", name, set_pending);
    end
  endtask

  initial begin
    int stream_pops;
    int stream_cycles;
    int stall_pops;

    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS_PER_ROW; bank++) begin
        queue[row][bank] = new();
        flight[row][bank] = new();
        completion[row][bank] = new();
      end
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // results every cycle: one pop every cycle once the pipeline is full
    phase = PHASE_STREAM;
    beats_to_send = STREAM_BEATS;
    repeat (100) @(negedge clk);
    pops_in_window = 0;
    stream_cycles = 2000;
    repeat (stream_cycles) @(negedge clk);
    stream_pops = pops_in_window;
    wait_sent(10000);
    drain(200);
    check_empty("stream");
    $display("merger: stream phase popped %0d beats in %0d cycles", stream_pops, stream_cycles);
    if (stream_pops != stream_cycles) begin
      errors++;
      $display("ERROR: stream phase did not pop one beat every cycle");
    end

    // both lanes on one bank in every row: pops of two results from one bank
    set_now = 1'b1;
    run_phase(PHASE_COLLIDE, COLLIDE_BEATS);
    drain(200);
    check_empty("collide");

    // one bank stalled for a long time while the others fill their completion queues
    stall_row = 2;
    stall_bank = 5;
    stall_on = 1'b1;
    phase = PHASE_STALL;
    beats_to_send = 1000;
    repeat (STALL_CYCLES) @(negedge clk);
    stall_pops = pops_in_window;
    pops_in_window = 0;
    repeat (50) @(negedge clk);
    if (pops_in_window != 0) begin
      errors++;
      $display("ERROR: beats popped past a stalled bank");
    end
    $display("merger: stall phase, largest completion queue %0d, window %0d", max_waiting, window);
    stall_on = 1'b0;
    wait_sent(10000);
    drain(500);
    check_empty("stall");

    // random beats, lanes, combined rows and bank stalls, with set flips
    for (int round = 0; round < 8; round++) begin
      stall_percent = round * 10;
      set_now = !set_now;
      run_phase(PHASE_RANDOM, RANDOM_BEATS / 8);
    end
    drain(2000);
    check_empty("random");

    $display("merger: %0d beats sent, %0d checked, %0d double pops, shortest result-to-pop %0d edges",
             beats_sent, beats_checked, double_pops, min_pop_delay);
    if (min_pop_delay != 2) begin
      errors++;
      $display("ERROR: shortest result-to-pop latency is %0d edges, expected 2", min_pop_delay);
    end
    if (errors == 0 && beats_checked == beats_sent && double_pops > 1000 && max_waiting == COMPLETION_DEPTH) begin
      $display("fsb_merger_tb: 1 passed, 0 failed");
    end else begin
      $display("fsb_merger_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "merger bench failed");
    end
    $finish;
  end

endmodule
