// Unit testbench for the APB register block and the configuration crossing
`timescale 1ps / 1ps

module fsb_apb_tb;
  import fsb_pkg::*;

  localparam realtime CORE_PERIOD = 952;
  localparam realtime APB_PERIOD = 10000;
  localparam realtime DELIVERY_LIMIT = 200000;
  localparam realtime FIRST_STROBE_LIMIT = 100000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BLOCKS_CLOSED = 12'h008;
  localparam logic [11:0] ADDRESS_SEED_ROW0 = 12'h010;
  localparam logic [11:0] ADDRESS_SEED_ROW1 = 12'h014;
  localparam logic [11:0] ADDRESS_SEED_ROW2 = 12'h018;
  localparam logic [11:0] ADDRESS_SEED_FP_LOW = 12'h01C;
  localparam logic [11:0] ADDRESS_SEED_FP_HIGH = 12'h020;
  localparam logic [11:0] ADDRESS_THRESHOLD_LOW = 12'h024;
  localparam logic [11:0] ADDRESS_THRESHOLD_HIGH = 12'h028;

  localparam logic [CFG_BITS-1:0] RESET_CONFIG = {8'h00, 32'h0, 8'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    #313;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1777;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // device under test, wired as in the top level
  logic                core_reset_n;
  logic                apb_reset_n;
  logic                psel = 1'b0;
  logic                penable = 1'b0;
  logic                pwrite = 1'b0;
  logic [11:0]         paddr = '0;
  logic [31:0]         pwdata = '0;
  logic [31:0]         prdata;
  logic                pready_q;
  logic                pready;
  logic                pslverr;
  logic [CFG_BITS-1:0] config_regs;
  logic                status_init_done;
  logic                status_stream_busy;
  logic [31:0]         status_blocks_closed;
  logic                cfg_strobe;
  logic [CFG_BITS-1:0] cfg_data;
  logic [31:0]         core_counter;
  logic                core_init_done;
  logic                core_stream_busy;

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

  fsb_apb_regs u_apb (
    .clk(pclk),
    .rst(~apb_reset_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready_q),
    .pslverr(pslverr),
    .config_regs(config_regs),
    .status_init_done(status_init_done),
    .status_stream_busy(status_stream_busy),
    .status_blocks_closed(status_blocks_closed)
  );

  fsb_config_cdc u_cdc (
    .apb_clk(pclk),
    .apb_rst(~apb_reset_n),
    .config_regs(config_regs),
    .status_init_done(status_init_done),
    .status_stream_busy(status_stream_busy),
    .status_blocks_closed(status_blocks_closed),
    .clk(clk),
    .rst(~core_reset_n),
    .cfg_strobe(cfg_strobe),
    .cfg_data(cfg_data),
    .init_done(core_init_done),
    .stream_busy(core_stream_busy),
    .blocks_closed(core_counter)
  );

  assign pready = pready_q & apb_reset_n;

  // core status model, a counter that restarts with the core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_counter <= '0;
    end else begin
      core_counter <= core_counter + 1'b1;
    end
  end

  assign core_init_done = core_counter > 32'd20;
  assign core_stream_busy = core_counter[4];

  // bookkeeping
  int      passed = 0;
  int      failed = 0;
  int      test_errors = 0;
  int      strobe_count = 0;
  int      capture_count = 0;
  realtime config_changed_at = 0;
  realtime status_changed_at = 0;
  realtime shortest_config_age = 1.0e12;
  realtime shortest_status_age = 1.0e12;
  realtime longest_delivery = 0;
  realtime longest_first_strobe = 0;
  int      delivery_count = 0;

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

  // Crossing checks. The data must have settled well before the side that takes it.
  logic                   checks_enabled = 1'b0;
  logic [CFG_BITS-1:0]    config_sample;
  logic [33:0]            status_sample;

  always @(posedge clk) begin
    if (cfg_data !== config_sample) begin
      config_changed_at = $realtime;
    end
    config_sample = cfg_data;
  end

  always @(posedge clk) begin
    #1;
    if (u_cdc.status_hold !== status_sample) begin
      status_changed_at = $realtime;
    end
    status_sample = u_cdc.status_hold;
  end

  always @(posedge clk) begin
    if (checks_enabled && core_reset_n && cfg_strobe) begin
      strobe_count++;
      if ($realtime - config_changed_at < shortest_config_age) begin
        shortest_config_age = $realtime - config_changed_at;
      end
      if ($realtime - config_changed_at < APB_PERIOD) begin
        miss($sformatf("cfg_data changed %0t ps before the strobe", $realtime - config_changed_at));
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_enabled && apb_reset_n && u_cdc.acknowledged) begin
      capture_count++;
      if ($realtime - status_changed_at < shortest_status_age) begin
        shortest_status_age = $realtime - status_changed_at;
      end
      if ($realtime - status_changed_at < APB_PERIOD) begin
        miss($sformatf("status hold changed %0t ps before the capture", $realtime - status_changed_at));
      end
    end
  end

  always @(posedge pclk) begin
    #1;
    if (checks_enabled && apb_reset_n && status_blocks_closed != 0) begin
      if (status_stream_busy != status_blocks_closed[4] || status_init_done != (status_blocks_closed > 32'd20)) begin
        miss("status fields taken from different core cycles");
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output realtime completed_at);
    int cycles;
    @(posedge pclk);
    #1000;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    waits = 0;
    cycles = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      cycles++;
      if (cycles > 20) begin
        miss($sformatf("access to 0x%03h never completed", address));
        break;
      end
    end
    completed_at = $realtime;
    read_data = prdata;
    error = pslverr;
    #1000;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    realtime     completed_at;
    apb_access(1'b1, address, data, read_data, error, waits, completed_at);
    if (waits != 0) begin
      miss($sformatf("write 0x%03h took %0d wait states", address, waits));
    end
    if (error != expect_error) begin
      miss($sformatf("write 0x%03h pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic apb_read_checked(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    realtime     completed_at;
    apb_access(1'b0, address, '0, read_data, error, waits, completed_at);
    if (waits != 0) begin
      miss($sformatf("read 0x%03h took %0d wait states", address, waits));
    end
    if (error != expect_error) begin
      miss($sformatf("read 0x%03h pslverr %0b, expected %0b", address, error, expect_error));
    end
    if (read_data !== expected) begin
      miss($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", address, read_data, expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic    error;
    int      waits;
    realtime completed_at;
    apb_access(1'b0, address, '0, read_data, error, waits, completed_at);
  endtask

  task automatic check_reset_values();
    apb_read_checked(ADDRESS_ID, BLOCK_ID_VALUE, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW0, 32'hFFFF_FFFF, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW1, 32'hFFFF_FFFF, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW2, 32'hFFFF_FFFF, 1'b0);
    apb_read_checked(ADDRESS_SEED_FP_LOW, 32'hFFFF_FFFF, 1'b0);
    apb_read_checked(ADDRESS_SEED_FP_HIGH, 32'h0000_00FF, 1'b0);
    apb_read_checked(ADDRESS_THRESHOLD_LOW, 32'h0, 1'b0);
    apb_read_checked(ADDRESS_THRESHOLD_HIGH, 32'h0, 1'b0);
  endtask

  // Write one register and wait for the strobe that carries it to the core.
  task automatic write_and_deliver(input logic [11:0] address, input logic [31:0] data, input int lsb, input int width);
    logic [31:0]         read_data;
    logic                error;
    int                  waits;
    realtime             completed_at;
    realtime             deadline;
    logic [CFG_BITS-1:0] expected;
    logic                delivered;
    logic [31:0]         field_mask;
    apb_access(1'b1, address, data, read_data, error, waits, completed_at);
    if (error || waits != 0) begin
      miss($sformatf("write 0x%03h: pslverr %0b, %0d wait states", address, error, waits));
    end
    expected = config_regs;
    field_mask = width == 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 1;
    if (((expected >> lsb) & CFG_BITS'(field_mask)) != CFG_BITS'(data & field_mask)) begin
      miss("register did not take the write");
    end
    deadline = completed_at + DELIVERY_LIMIT;
    delivered = 1'b0;
    while ($realtime < deadline && !delivered) begin
      @(posedge clk);
      if (core_reset_n && cfg_strobe && cfg_data == expected) begin
        delivered = 1'b1;
        delivery_count++;
        if ($realtime - completed_at > longest_delivery) begin
          longest_delivery = $realtime - completed_at;
        end
      end
    end
    if (!delivered) begin
      miss($sformatf("write to 0x%03h not delivered within 200 ns", address));
    end
  endtask

  // Wait for a strobe carrying the given configuration.
  task automatic expect_config(input logic [CFG_BITS-1:0] expected, input realtime limit);
    realtime deadline;
    logic    delivered;
    deadline = $realtime + limit;
    delivered = 1'b0;
    while ($realtime < deadline && !delivered) begin
      @(posedge clk);
      delivered = core_reset_n && cfg_strobe && cfg_data == expected;
    end
    if (!delivered) begin
      miss("configuration not delivered in time");
    end
  endtask

  // Align to a request toggle of the given direction.
  task automatic wait_for_request(input logic rising);
    if (rising) begin
      @(posedge u_cdc.request);
    end else begin
      @(negedge u_cdc.request);
    end
  endtask

  // The loop must keep strobing and capturing.
  task automatic expect_loop_running();
    int strobes;
    int captures;
    strobes = strobe_count;
    captures = capture_count;
    #(300000);
    if (strobe_count - strobes < 3 || capture_count - captures < 3) begin
      miss($sformatf("loop stalled: %0d strobes and %0d captures in 300 ns", strobe_count - strobes, capture_count - captures));
    end
  endtask

  // tests
  initial begin
    logic [31:0] read_data;
    logic        error;
    int          waits;
    realtime     completed_at;
    realtime     offset;
    realtime     release_at;
    logic [31:0] value;
    int          runs;

    #50000;
    rst_n = 1'b1;
    #3000;
    presetn = 1'b1;
    #50000;
    checks_enabled = 1'b1;

    // reset values
    check_reset_values();
    apb_read_checked(ADDRESS_STATUS, {30'd0, status_stream_busy, status_init_done}, 1'b0);
    if (config_regs != RESET_CONFIG) begin
      miss("configuration vector differs from the reset values");
    end
    expect_config(RESET_CONFIG, DELIVERY_LIMIT);
    close_test("reset values");

    // reads and writes
    apb_write_checked(ADDRESS_SEED_ROW0, 32'h1234_5678, 1'b0);
    apb_write_checked(ADDRESS_SEED_ROW1, 32'h9ABC_DEF0, 1'b0);
    apb_write_checked(ADDRESS_SEED_ROW2, 32'h0F1E_2D3C, 1'b0);
    apb_write_checked(ADDRESS_SEED_FP_LOW, 32'hCAFE_F00D, 1'b0);
    apb_write_checked(ADDRESS_SEED_FP_HIGH, 32'hFFFF_FF5A, 1'b0);
    apb_write_checked(ADDRESS_THRESHOLD_LOW, 32'h0000_1000, 1'b0);
    apb_write_checked(ADDRESS_THRESHOLD_HIGH, 32'h1234_56A5, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW0, 32'h1234_5678, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW1, 32'h9ABC_DEF0, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW2, 32'h0F1E_2D3C, 1'b0);
    apb_read_checked(ADDRESS_SEED_FP_LOW, 32'hCAFE_F00D, 1'b0);
    apb_read_checked(ADDRESS_SEED_FP_HIGH, 32'h0000_005A, 1'b0);
    apb_read_checked(ADDRESS_THRESHOLD_LOW, 32'h0000_1000, 1'b0);
    apb_read_checked(ADDRESS_THRESHOLD_HIGH, 32'h0000_00A5, 1'b0);
    if (config_regs != {8'hA5, 32'h0000_1000, 8'h5A, 32'hCAFE_F00D, 32'h0F1E_2D3C, 32'h9ABC_DEF0, 32'h1234_5678}) begin
      miss("configuration vector does not follow the register map");
    end
    close_test("register reads and writes");

    // error responses
    apb_write_checked(ADDRESS_ID, 32'h0, 1'b1);
    apb_write_checked(ADDRESS_STATUS, 32'h3, 1'b1);
    apb_write_checked(ADDRESS_BLOCKS_CLOSED, 32'h5, 1'b1);
    apb_write_checked(12'h00C, 32'h5, 1'b1);
    apb_write_checked(12'h011, 32'h5, 1'b1);
    apb_write_checked(12'h02C, 32'h5, 1'b1);
    apb_write_checked(12'hFFC, 32'h5, 1'b1);
    apb_read_checked(12'h00C, 32'h0, 1'b1);
    apb_read_checked(12'h012, 32'h0, 1'b1);
    apb_read_checked(12'h02C, 32'h0, 1'b1);
    apb_read_checked(12'h810, 32'h0, 1'b1);
    apb_read_checked(ADDRESS_ID, BLOCK_ID_VALUE, 1'b0);
    apb_read_checked(ADDRESS_SEED_ROW0, 32'h1234_5678, 1'b0);
    apb_read_checked(ADDRESS_SEED_FP_HIGH, 32'h0000_005A, 1'b0);
    close_test("pslverr on unmapped addresses and read-only writes");

    // status from the core
    #300000;
    apb_read(ADDRESS_BLOCKS_CLOSED, read_data);
    value = core_counter;
    if (read_data == 0 || read_data > value || value - read_data > 32'd250) begin
      miss($sformatf("BLOCKS_CLOSED 0x%08h lags the core value 0x%08h by more than 200 ns", read_data, value));
    end
    apb_read(ADDRESS_STATUS, read_data);
    if (read_data[0] !== 1'b1 || read_data[31:2] != 0) begin
      miss($sformatf("STATUS read 0x%08h", read_data));
    end
    close_test("status copied from the core");

    // refresh loop latency, writes at many phases
    for (int index = 0; index < 40; index++) begin
      #(($urandom % 50) * 997 + 1);
      write_and_deliver(ADDRESS_SEED_ROW0 + 12'(4 * (index % 4)), $urandom, CFG_SEED0_LSB + 32 * (index % 4), 32);
    end
    write_and_deliver(ADDRESS_SEED_FP_HIGH, 32'h0000_0033, CFG_FP_SEED_LSB + 32, 8);
    write_and_deliver(ADDRESS_THRESHOLD_LOW, 32'h0000_2222, CFG_THRESHOLD_LSB, 32);
    write_and_deliver(ADDRESS_THRESHOLD_HIGH, 32'h0000_0011, CFG_THRESHOLD_LSB + 32, 8);
    $display("  longest delivery %0t ps over %0d writes", longest_delivery, delivery_count);
    close_test("write reaches cfg_data within 200 ns");

    // core reset alone in every phase of the loop, after a rising and after a falling request
    runs = 0;
    for (int length = 0; length < 3; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (offset = 0; offset < 5 * APB_PERIOD; offset += 400) begin
          wait_for_request(polarity[0]);
          #(offset);
          rst_n = 1'b0;
          #1;
          if (core_reset_n !== 1'b0) begin
            miss("core reset synchronizer output did not fall with rst_n");
          end
          #((4 + 9 * length * length) * CORE_PERIOD + 211);
          rst_n = 1'b1;
          release_at = $realtime;
          expect_config(config_regs, FIRST_STROBE_LIMIT);
          if ($realtime - release_at > longest_first_strobe) begin
            longest_first_strobe = $realtime - release_at;
          end
          expect_loop_running();
          apb_read(ADDRESS_BLOCKS_CLOSED, read_data);
          if (read_data > 32'(int'(($realtime - release_at) / CORE_PERIOD))) begin
            miss("BLOCKS_CLOSED not refreshed after the core reset");
          end
          write_and_deliver(ADDRESS_SEED_ROW2, $urandom, CFG_SEED2_LSB, 32);
          runs++;
        end
      end
    end
    $display("  %0d core reset runs, 0.4 ns apart, low for 4, 13 and 40 cycles", runs);
    $display("  longest time from core reset release to the first strobe %0t ps", longest_first_strobe);
    close_test("core reset alone in every phase of the loop");

    // APB reset alone in every phase of the loop, after a rising and after a falling request
    runs = 0;
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (offset = 0; offset < 5 * APB_PERIOD; offset += 400) begin
        wait_for_request(polarity[0]);
        #(offset);
        presetn = 1'b0;
        #1;
        if (pready !== 1'b0) begin
          miss("apb_pready high with presetn low");
        end
        #(4 * APB_PERIOD + 1379);
        presetn = 1'b1;
        expect_config(RESET_CONFIG, DELIVERY_LIMIT + 3 * APB_PERIOD);
        expect_loop_running();
        check_reset_values();
        write_and_deliver(ADDRESS_SEED_ROW1, $urandom, CFG_SEED1_LSB, 32);
        runs++;
      end
    end
    $display("  %0d APB reset runs, 0.4 ns apart", runs);
    close_test("APB reset alone in every phase of the loop");

    // both resets together
    @(u_cdc.request);
    #(3333);
    presetn = 1'b0;
    rst_n = 1'b0;
    #(5 * APB_PERIOD);
    rst_n = 1'b1;
    #(2 * APB_PERIOD + 77);
    presetn = 1'b1;
    expect_config(RESET_CONFIG, DELIVERY_LIMIT + 3 * APB_PERIOD);
    expect_loop_running();
    write_and_deliver(ADDRESS_SEED_ROW0, 32'h5555_AAAA, CFG_SEED0_LSB, 32);
    close_test("both resets together");

    // access in the first cycle after presetn rises
    @(posedge pclk);
    #1000;
    presetn = 1'b0;
    #(5 * APB_PERIOD);
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDRESS_ID;
    waits = 0;
    @(posedge pclk);
    if (pready !== 1'b0) begin
      miss("apb_pready high at the first edge after presetn rises");
    end
    #1000;
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 10) begin
        miss("access after reset never completed");
        break;
      end
    end
    if (apb_reset_n !== 1'b1) begin
      miss("access completed before the internal APB reset was released");
    end
    if (waits < 1 || prdata !== BLOCK_ID_VALUE || pslverr !== 1'b0) begin
      miss($sformatf("access after reset: %0d wait states, prdata 0x%08h, pslverr %0b", waits, prdata, pslverr));
    end
    $display("  access started with presetn rising: %0d wait states", waits);
    #1000;
    psel = 1'b0;
    penable = 1'b0;
    apb_read_checked(ADDRESS_SEED_ROW0, 32'hFFFF_FFFF, 1'b0);
    close_test("access in the first cycle after presetn rises");

    // apb_pready falls with presetn, without a clock edge
    apb_write_checked(ADDRESS_SEED_ROW2, 32'h0BAD_F00D, 1'b0);
    @(posedge pclk);
    #1000;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = ADDRESS_SEED_ROW2;
    pwdata = 32'h1111_2222;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    if (pready !== 1'b1) begin
      miss("no zero-wait-state ready before the reset");
    end
    #2000;
    presetn = 1'b0;
    #1;
    if (pready !== 1'b0) begin
      miss("apb_pready still high 1 ps after presetn fell");
    end
    @(posedge pclk);
    #1;
    if (pready !== 1'b0) begin
      miss("apb_pready high during the APB reset");
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    #(4 * APB_PERIOD);
    presetn = 1'b1;
    #(3 * APB_PERIOD);
    apb_read_checked(ADDRESS_SEED_ROW2, 32'hFFFF_FFFF, 1'b0);
    close_test("apb_pready falls with presetn");

    $display("  shortest cfg_data age at a strobe %0t ps, shortest status age at a capture %0t ps",
             shortest_config_age, shortest_status_age);
    $display("fsb_apb_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fsb_apb_tb failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("fsb_apb_tb: time-out");
    $display("fsb_apb_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
