// Self-checking top-level testbench of jhelum_fsb, driven by one case folder per run
`timescale 1ns/1ps

module jhelum_fsb_tb;

  // Case capacities
  localparam int KEYS_MAX = 65536;
  localparam int BEATS_MAX = 16384;
  localparam int RECORDS_MAX = 16384;
  localparam int ACCESSES_MAX = 1024;
  localparam int RESETS_MAX = 128;
  localparam int STALLS_MAX = 1024;
  localparam int META_WORDS = 11;

  localparam logic [31:0] MAGIC = 32'h4A46534D;
  localparam int STREAM_BEATS = 389;
  localparam longint INIT_CYCLES = 128;
  localparam longint PROGRESS_LIMIT = 30000;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int INITIAL_APB_RESET_CYCLES = 5;

  // Beat flags
  localparam int FLAG_CLOSE = 2;
  localparam int FLAG_HELD = 3;
  localparam int FLAG_HELD_CHECKED = 4;
  localparam int FLAG_COLLIDE = 5;

  // Access flags and triggers
  localparam int ACCESS_CHECK_DATA = 0;
  localparam int ACCESS_ERROR = 1;
  localparam int ACCESS_WAIT = 2;
  localparam int ACCESS_NO_WAIT = 3;
  localparam int ACCESS_ABANDON = 4;
  localparam int AT_BEAT = 0;
  localparam int AT_STREAM = 1;
  localparam int AT_APB_RELEASE = 2;
  localparam int AT_CORE_RELEASE = 3;

  // Reset flags
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_ON_STREAM = 2;
  localparam int RESET_ON_PCLK_GRID = 3;
  localparam int RESET_CHECK_POINTER = 4;

  // Run flags
  localparam int PRINT_SPREAD = 0;
  localparam int PRINT_DRAIN = 1;
  localparam int PRINT_COLLIDE = 2;

  // Clocks and resets
  real period_ns;
  real pclk_period_ns;
  real pclk_phase_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Design ports
  logic desc_valid;
  logic desc_ready;
  logic [1:0] desc_lane_valid;
  logic [127:0] desc_key0;
  logic [127:0] desc_key1;
  logic [13:0] desc_len0;
  logic [13:0] desc_len1;
  logic desc_close;
  logic [31:0] desc_block_id;
  logic sk_tvalid;
  logic sk_tready;
  logic [255:0] sk_tdata;
  logic sk_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  jhelum_fsb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_lane_valid(desc_lane_valid),
    .desc_key0(desc_key0),
    .desc_key1(desc_key1),
    .desc_len0(desc_len0),
    .desc_len1(desc_len1),
    .desc_close(desc_close),
    .desc_block_id(desc_block_id),
    .sk_tvalid(sk_tvalid),
    .sk_tready(sk_tready),
    .sk_tdata(sk_tdata),
    .sk_tlast(sk_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  string folder;
  logic [127:0] keys [KEYS_MAX];
  logic [127:0] beats [BEATS_MAX];
  logic [291:0] expected [RECORDS_MAX];
  logic [255:0] accesses [ACCESSES_MAX];
  logic [255:0] resets [RESETS_MAX];
  logic [63:0] stalls [STALLS_MAX];
  logic [31:0] meta [META_WORDS];
  int key_count;
  int beat_count;
  int expected_total;
  int record_count;
  int access_count;
  int reset_count;
  int stall_count;
  logic [31:0] run_flags;
  longint watchdog_cycles;
  int quiet_cycles;

  // Run state
  longint cycle;
  longint pclk_edges;
  longint grid_origin;
  longint last_progress;
  int started_index;
  int access_index;
  int reset_index;
  bit beats_done;
  bit accesses_done;
  int pointer;
  int record_index;
  int stall_index;
  int stall_remaining;
  int markers_since_reset;
  int lasts_since_reset;
  int core_releases;
  int apb_releases;
  logic [7:0] offered_flags;
  longint accepted_total;
  int apb_done;
  int apb_waits;
  bit apb_abandoned;
  logic [31:0] apb_read_data;
  bit apb_error;
  bit stream_pending;
  logic ready_next;
  logic [256:0] pending_beat;
  longint release_cycle;
  bit waiting_init;
  real last_clk_edge;

  // Figures
  bit seen_ready;
  longint first_ready_cycle;
  longint last_accept_cycle;
  longint accepted_beats;
  longint accepted_descriptors;
  bit collide_started;
  longint collide_first_cycle;
  longint collide_last_cycle;
  longint collide_descriptors;
  longint marker_cycles [$];
  longint drain_max;
  int drains;
  longint ready_low_cycles;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    $finish;
  endtask

  // Case loading

  task automatic require_file(input string name);
    int handle;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "/", name});
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    folder = {"tests/cases/", test_name};
    require_file("meta.hex");
    require_file("keys.hex");
    require_file("beats.hex");
    require_file("expected.hex");
    require_file("apb.hex");
    require_file("resets.hex");
    require_file("ready.hex");
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] !== MAGIC) begin
      fail("meta.hex does not start with the case magic number");
    end
    key_count = meta[1];
    beat_count = meta[2];
    expected_total = meta[3];
    record_count = meta[4];
    access_count = meta[5];
    reset_count = meta[6];
    stall_count = meta[7];
    run_flags = meta[8];
    watchdog_cycles = longint'(meta[9]);
    quiet_cycles = meta[10];
    if (key_count > KEYS_MAX || beat_count > BEATS_MAX || record_count > RECORDS_MAX ||
        access_count > ACCESSES_MAX || reset_count > RESETS_MAX || stall_count > STALLS_MAX) begin
      fail("case exceeds the bench's capacity");
    end
    $readmemh({folder, "/keys.hex"}, keys);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/apb.hex"}, accesses);
    $readmemh({folder, "/resets.hex"}, resets);
    $readmemh({folder, "/ready.hex"}, stalls);
    if (record_count > 0 && expected[record_count - 1][291:260] >= expected_total) begin
      fail("expected.hex does not match its count");
    end
    $display("INFO %s: %0d beats, %0d stream beats, %0d accesses, %0d resets, period %0.3f ns",
             test_name, beat_count, expected_total, access_count, reset_count, period_ns);
  endtask

  // Clocks

  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      pclk = ~pclk;
      #(pclk_period_ns / 2.0);
    end
  endtask

  always @(clk) begin
    last_clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  always @(negedge rst_n) begin
    markers_since_reset = 0;
    lasts_since_reset = 0;
    marker_cycles.delete();
    stream_pending = 0;
  end

  always @(posedge rst_n) begin
    if ($realtime > 0.0) begin
      release_cycle = cycle;
      waiting_init = 1;
      core_releases++;
    end
  end

  always @(posedge presetn) begin
    if ($realtime > 0.0) begin
      apb_releases++;
      grid_origin = pclk_edges;
    end
  end

  task automatic assert_resets(input bit core, input bit apb, input int core_cycles, input int apb_cycles);
    real core_hold_ns;
    real apb_hold_ns;
    core_hold_ns = core_cycles * period_ns;
    apb_hold_ns = apb_cycles * pclk_period_ns;
    if (core) begin
      rst_n = 1'b0;
      fork
        begin
          #(core_hold_ns);
          rst_n = 1'b1;
        end
      join_none
    end
    if (apb) begin
      presetn = 1'b0;
      fork
        begin
          #(apb_hold_ns);
          presetn = 1'b1;
        end
      join_none
    end
  endtask

  // A reset placed on the APB grid must not land on a core clock edge either.
  task automatic step_off_clock_edge();
    real phase;
    phase = $realtime - last_clk_edge;
    if (phase < 0.02 || period_ns / 2.0 - phase < 0.02) begin
      #0.04;
    end
  endtask

  // Reset outputs

  task automatic check_core_outputs();
    if (rst_n === 1'b0 && (desc_ready !== 1'b0 || sk_tvalid !== 1'b0)) begin
      fail($sformatf("desc_ready %b or sk_tvalid %b is not low while rst_n is low", desc_ready, sk_tvalid));
    end
  endtask

  task automatic check_apb_outputs();
    if (presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b is not low while presetn is low", apb_pready));
    end
  endtask

  always @(negedge clk) begin
    check_core_outputs();
    sk_tready = ready_next;
  end

  always @(negedge rst_n) begin
    #0.01;
    check_core_outputs();
  end

  always @(negedge pclk) begin
    check_apb_outputs();
  end

  always @(negedge presetn) begin
    #0.01;
    check_apb_outputs();
  end

  // Expected stream

  function automatic logic [256:0] expected_at(input int position);
    while (record_index < record_count && int'(expected[record_index][291:260]) < position) begin
      record_index++;
    end
    if (record_index < record_count && int'(expected[record_index][291:260]) == position) begin
      return expected[record_index][256:0];
    end
    return '0;
  endfunction

  function automatic string stream_place(input int position);
    int beat;
    beat = position % STREAM_BEATS;
    if (beat == 0) begin
      return $sformatf("block %0d header", position / STREAM_BEATS);
    end
    if (beat <= 384) begin
      return $sformatf("block %0d row %0d beat %0d", position / STREAM_BEATS, (beat - 1) / 128, (beat - 1) % 128);
    end
    return $sformatf("block %0d heavy-hitter beat %0d", position / STREAM_BEATS, beat - 385);
  endfunction

  task automatic check_stream_beat();
    logic [256:0] want;
    logic [256:0] got;
    if (pointer >= expected_total) begin
      fail($sformatf("stream beat %0d is beyond the %0d expected beats", pointer, expected_total));
    end
    want = expected_at(pointer);
    got = {sk_tlast, sk_tdata};
    if (got !== want) begin
      $display("MISMATCH %s stream beat %0d (%s)", test_name, pointer, stream_place(pointer));
      $display("  expected tlast %b tdata %064h", want[256], want[255:0]);
      $display("  got      tlast %b tdata %064h", got[256], got[255:0]);
      $display("  differ            %064h", want[255:0] ^ got[255:0]);
      fail($sformatf("stream beat %0d differs from the model", pointer));
    end
    pointer++;
    if (sk_tlast) begin
      lasts_since_reset++;
      if (marker_cycles.size() == 0) begin
        fail("sk_tlast without an accepted marker");
      end
      drain_max = (cycle - marker_cycles[0] > drain_max) ? cycle - marker_cycles[0] : drain_max;
      drains++;
      void'(marker_cycles.pop_front());
    end
  endtask

  task automatic marker_accepted(input logic [7:0] flags);
    bit held;
    held = lasts_since_reset + 1 < markers_since_reset;
    if (flags[FLAG_HELD_CHECKED] && held != flags[FLAG_HELD]) begin
      fail($sformatf("marker %0d after the reset was expected %0s an earlier marker waited (%0d streams ended)",
                     markers_since_reset, flags[FLAG_HELD] ? "while" : "after", lasts_since_reset));
    end
    markers_since_reset++;
    marker_cycles.push_back(cycle);
  endtask

  // Monitor: link, stream and writer stalls, sampled at each core clock edge

  always @(posedge clk) begin
    cycle++;
    check_core_outputs();

    if (desc_valid && desc_ready) begin
      if (rst_n !== 1'b1) begin
        fail("beat accepted while rst_n is low");
      end
      accepted_beats++;
      accepted_total++;
      accepted_descriptors += $countones(desc_lane_valid);
      last_accept_cycle = cycle;
      last_progress = cycle;
      if (offered_flags[FLAG_COLLIDE]) begin
        if (!collide_started) begin
          collide_started = 1;
          collide_first_cycle = cycle;
        end else begin
          collide_descriptors += $countones(desc_lane_valid);
        end
        collide_last_cycle = cycle;
      end
      if (desc_close) begin
        marker_accepted(offered_flags);
      end
    end

    if (desc_ready === 1'b1 && !seen_ready) begin
      seen_ready = 1;
      first_ready_cycle = cycle;
    end
    if (waiting_init && desc_ready === 1'b1) begin
      if (cycle - release_cycle < INIT_CYCLES) begin
        fail($sformatf("desc_ready rose %0d cycles after rst_n, before the initialization pass could end",
                       cycle - release_cycle));
      end
      waiting_init = 0;
    end
    if (waiting_init && cycle - release_cycle > 4000) begin
      fail("desc_ready did not rise after the core reset");
    end

    if (stream_pending) begin
      if (sk_tvalid !== 1'b1) begin
        fail("sk_tvalid fell before its beat was taken");
      end
      if ({sk_tlast, sk_tdata} !== pending_beat) begin
        fail("sk_tdata or sk_tlast changed while the beat waited for sk_tready");
      end
    end
    if (sk_tvalid === 1'b1 && sk_tready) begin
      last_progress = cycle;
      check_stream_beat();
    end
    stream_pending = rst_n === 1'b1 && sk_tvalid === 1'b1 && !sk_tready;
    pending_beat = {sk_tlast, sk_tdata};

    if (!sk_tready) begin
      ready_low_cycles++;
    end
    if (stall_remaining > 0) begin
      stall_remaining--;
      if (stall_remaining == 0) begin
        ready_next = 1'b1;
      end
    end else if (stall_index < stall_count && pointer >= int'(stalls[stall_index][31:0])) begin
      if (stalls[stall_index][63:32] > 0) begin
        ready_next = 1'b0;
        stall_remaining = stalls[stall_index][63:32];
      end
      stall_index++;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run took over %0d cycles", watchdog_cycles));
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: beat %0d of %0d, access %0d of %0d, stream beat %0d of %0d",
                     PROGRESS_LIMIT, started_index, beat_count, access_index, access_count, pointer,
                     expected_total));
    end
  end

  // Descriptor link driver

  task automatic present(input logic [127:0] record);
    desc_valid <= 1'b1;
    desc_key0 <= keys[record[15:0]];
    desc_key1 <= keys[record[31:16]];
    desc_len0 <= record[45:32];
    desc_len1 <= record[59:46];
    desc_lane_valid <= record[61:60];
    desc_close <= record[60 + FLAG_CLOSE];
    desc_block_id <= record[127:96];
    offered_flags <= record[67:60];
  endtask

  // Called at a falling edge of clk, where the next beat would be offered.
  // A reset on the core clock is placed at a fraction of the period after
  // the rising edge before, and one on the APB grid at a time after a
  // rising edge of pclk.
  task automatic apply_reset(input logic [255:0] record, input logic [127:0] beat);
    logic [31:0] flags;
    real offset_ns;
    flags = record[95:64];
    if (flags[RESET_ON_STREAM]) begin
      desc_valid <= 1'b0;
      wait (pointer >= int'(record[63:32]));
      repeat (int'(flags[31:16])) @(posedge clk);
      @(negedge clk);
    end
    if (flags[RESET_ON_PCLK_GRID]) begin
      desc_valid <= 1'b0;
      do begin
        @(posedge pclk);
      end while ((pclk_edges - grid_origin) % 4 != 0);
      #(record[127:96] / 1000.0);
      step_off_clock_edge();
      assert_resets(flags[RESET_CORE], flags[RESET_APB], record[159:128], record[191:160]);
      present(beat);
    end else begin
      offset_ns = record[127:96] / 1000.0 * period_ns - period_ns / 2.0;
      if (offset_ns <= 0.0) begin
        fail("a reset on the core clock must fall after the falling edge");
      end
      present(beat);
      #(offset_ns);
      assert_resets(flags[RESET_CORE], flags[RESET_APB], record[159:128], record[191:160]);
    end
    if (flags[RESET_CHECK_POINTER] && pointer != int'(record[223:192])) begin
      fail($sformatf("reset found stream beat %0d where %0d was expected", pointer, record[223:192]));
    end
    if (flags[RESET_CORE]) begin
      pointer = record[255:224];
    end
    last_progress = cycle;
  endtask

  // Inputs change at the falling edge of clk, half a cycle clear of the
  // edge that samples them.
  task automatic drive_beats();
    logic [127:0] record;
    int gap;
    wait (rst_n === 1'b1);
    for (int index = 0; index < beat_count; index++) begin
      record = beats[index];
      gap = int'(record[95:68]);
      started_index = index;
      @(negedge clk);
      if (gap > 0) begin
        desc_valid <= 1'b0;
        repeat (gap) @(negedge clk);
      end
      while (reset_index < reset_count && int'(resets[reset_index][31:0]) == index) begin
        apply_reset(resets[reset_index], record);
        reset_index++;
      end
      present(record);
      wait (accepted_total > longint'(index));
    end
    @(negedge clk);
    desc_valid <= 1'b0;
    started_index = beat_count;
    beats_done = 1;
  endtask

  // APB driver

  // Every pclk edge is sampled by the APB monitor below, and the driver follows its verdict.
  always @(posedge pclk) begin
    check_apb_outputs();
    if (apb_psel && apb_penable) begin
      if (presetn !== 1'b1) begin
        apb_abandoned = 1;
        apb_done++;
      end else if (apb_pready === 1'b1) begin
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr;
        apb_done++;
      end else begin
        apb_waits++;
        if (apb_waits > 64) begin
          fail($sformatf("APB access to %03h never completed", apb_paddr));
        end
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit abandon, input real offset_ns);
    int done;
    done = apb_done;
    apb_waits = 0;
    apb_abandoned = 0;
    apb_read_data = '0;
    apb_error = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    if (abandon) begin
      #(offset_ns - 1.0);
      assert_resets(0, 1, 0, 4);
    end
    wait (apb_done > done);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic drive_accesses();
    logic [255:0] record;
    logic [7:0] flags;
    int value;
    for (access_index = 0; access_index < access_count; access_index++) begin
      record = accesses[access_index];
      flags = record[95:88];
      value = record[191:160];
      case (int'(record[135:128]))
        AT_BEAT: begin
          wait (started_index >= value);
          @(posedge pclk);
          #1;
        end
        AT_STREAM: begin
          wait (pointer >= value);
          repeat (int'(record[223:192])) @(posedge clk);
          @(posedge pclk);
          #1;
        end
        AT_APB_RELEASE: begin
          wait (apb_releases >= value && presetn === 1'b1);
        end
        AT_CORE_RELEASE: begin
          wait (core_releases >= value);
          repeat (int'(record[223:192])) @(posedge clk);
          @(posedge pclk);
          #1;
        end
        default: fail("unknown access trigger");
      endcase
      apb_transfer(record[80], record[75:64], record[63:32], flags[ACCESS_ABANDON], record[127:96] / 1000.0);
      last_progress = cycle;
      if (flags[ACCESS_ABANDON]) begin
        if (!apb_abandoned) begin
          fail($sformatf("access %0d completed although presetn fell in its access phase", access_index));
        end
        continue;
      end
      if (apb_abandoned) begin
        fail($sformatf("access %0d was cut by an unplanned APB reset", access_index));
      end
      if (apb_error !== flags[ACCESS_ERROR]) begin
        fail($sformatf("access %0d to %03h: apb_pslverr %b, expected %b", access_index, record[75:64], apb_error,
                       flags[ACCESS_ERROR]));
      end
      if (!record[80] && flags[ACCESS_CHECK_DATA] && apb_read_data !== record[31:0]) begin
        fail($sformatf("access %0d: read %03h returned %08h, expected %08h", access_index, record[75:64],
                       apb_read_data, record[31:0]));
      end
      if (flags[ACCESS_WAIT] && apb_waits == 0) begin
        fail($sformatf("access %0d right after the APB reset completed without a wait state", access_index));
      end
      if (flags[ACCESS_NO_WAIT] && apb_waits != 0) begin
        fail($sformatf("access %0d took %0d wait states", access_index, apb_waits));
      end
    end
    accesses_done = 1;
  endtask

  // Run

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    desc_valid = 1'b0;
    desc_lane_valid = '0;
    desc_key0 = '0;
    desc_key1 = '0;
    desc_len0 = '0;
    desc_len1 = '0;
    desc_close = 1'b0;
    desc_block_id = '0;
    sk_tready = 1'b1;
    ready_next = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    pclk_edges = 0;
    grid_origin = 0;
    last_progress = 0;
    started_index = -1;
    access_index = 0;
    reset_index = 0;
    beats_done = 0;
    accesses_done = 0;
    pointer = 0;
    record_index = 0;
    stall_index = 0;
    stall_remaining = 0;
    markers_since_reset = 0;
    lasts_since_reset = 0;
    core_releases = 0;
    apb_releases = 0;
    offered_flags = '0;
    accepted_total = 0;
    apb_done = 0;
    apb_waits = 0;
    apb_abandoned = 0;
    apb_read_data = '0;
    apb_error = 0;
    stream_pending = 0;
    pending_beat = '0;
    release_cycle = 0;
    waiting_init = 0;
    last_clk_edge = 0.0;
    seen_ready = 0;
    first_ready_cycle = 0;
    last_accept_cycle = 0;
    accepted_beats = 0;
    accepted_descriptors = 0;
    collide_started = 0;
    collide_first_cycle = 0;
    collide_last_cycle = 0;
    collide_descriptors = 0;
    drain_max = 0;
    drains = 0;
    ready_low_cycles = 0;
    pclk_period_ns = 10.0;
    pclk_phase_ns = 3.317;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    load_case();

    fork
      run_clock();
      run_pclk();
    join_none

    // Initial resets, asserted after time zero so that every register sees the edge
    #0.05;
    assert_resets(1, 1, INITIAL_RESET_CYCLES, INITIAL_APB_RESET_CYCLES);

    fork
      drive_beats();
      drive_accesses();
    join_none

    wait (beats_done && accesses_done && pointer >= expected_total && reset_index == reset_count);
    repeat (quiet_cycles) @(posedge clk);
    if (sk_tvalid === 1'b1) begin
      fail("sk_tvalid is still high after the last expected beat");
    end

    $display("INFO %s: %0d beats and %0d descriptors accepted, %0d stream beats, %0d cycles, sk_tready low %0d",
             test_name, accepted_beats, accepted_descriptors, pointer, cycle, ready_low_cycles);
    if (run_flags[PRINT_SPREAD]) begin
      if (!seen_ready || last_accept_cycle < first_ready_cycle) begin
        fail("spread window is empty");
      end
      $display("FIGURE spread_desc_per_kcycle %0d",
               accepted_descriptors * 1000 / (last_accept_cycle - first_ready_cycle + 1));
    end
    if (run_flags[PRINT_COLLIDE]) begin
      if (!collide_started || collide_last_cycle == collide_first_cycle) begin
        fail("collide window is empty");
      end
      $display("FIGURE collide_desc_per_kcycle %0d",
               collide_descriptors * 1000 / (collide_last_cycle - collide_first_cycle));
    end
    if (run_flags[PRINT_DRAIN]) begin
      if (drains == 0) begin
        fail("no drain was measured");
      end
      $display("FIGURE drain_cycles %0d", drain_max);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
