diff -ruN a/tests/unit/fsb_apb_tb.sv b/tests/unit/fsb_apb_tb.sv
--- a/tests/unit/fsb_apb_tb.sv
+++ b/tests/unit/fsb_apb_tb.sv
@@ -8,10 +8,15 @@
   localparam realtime APB_PERIOD = 10000;
   localparam realtime DELIVERY_LIMIT = 200000;
   localparam realtime FIRST_STROBE_LIMIT = 100000;
+  // A status read may lag the core by 200 ns. Reads taken as settled wait
+  // 20 ns longer, for the access's own two cycles.
+  localparam realtime STATUS_SETTLE = 220000;
+  localparam int HOLD_LAG_CYCLES = 212;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_BLOCKS_CLOSED = 12'h008;
+  localparam logic [11:0] ADDRESS_HOLD_CYCLES = 12'h00C;
   localparam logic [11:0] ADDRESS_SEED_ROW0 = 12'h010;
   localparam logic [11:0] ADDRESS_SEED_ROW1 = 12'h014;
   localparam logic [11:0] ADDRESS_SEED_ROW2 = 12'h018;
@@ -54,11 +59,15 @@
   logic                status_init_done;
   logic                status_stream_busy;
   logic [31:0]         status_blocks_closed;
+  logic [31:0]         status_hold_cycles;
+  logic                status_refreshed;
   logic                cfg_strobe;
   logic [CFG_BITS-1:0] cfg_data;
   logic [31:0]         core_counter;
   logic                core_init_done;
   logic                core_stream_busy;
+  logic [31:0]         core_holds;
+  logic                holding = 1'b0;
 
   fsb_reset_sync u_core_reset_sync (
     .clk(clk),
@@ -86,7 +95,9 @@
     .config_regs(config_regs),
     .status_init_done(status_init_done),
     .status_stream_busy(status_stream_busy),
-    .status_blocks_closed(status_blocks_closed)
+    .status_blocks_closed(status_blocks_closed),
+    .status_hold_cycles(status_hold_cycles),
+    .status_refreshed(status_refreshed)
   );
 
   fsb_config_cdc u_cdc (
@@ -96,13 +107,16 @@
     .status_init_done(status_init_done),
     .status_stream_busy(status_stream_busy),
     .status_blocks_closed(status_blocks_closed),
+    .status_hold_cycles(status_hold_cycles),
+    .status_refreshed(status_refreshed),
     .clk(clk),
     .rst(~core_reset_n),
     .cfg_strobe(cfg_strobe),
     .cfg_data(cfg_data),
     .init_done(core_init_done),
     .stream_busy(core_stream_busy),
-    .blocks_closed(core_counter)
+    .blocks_closed(core_counter),
+    .hold_cycles(core_holds)
   );
 
   assign pready = pready_q & apb_reset_n;
@@ -119,6 +133,15 @@
   assign core_init_done = core_counter > 32'd20;
   assign core_stream_busy = core_counter[4];
 
+  // hold count model, counting the core cycles in which the bench holds
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      core_holds <= '0;
+    end else if (holding) begin
+      core_holds <= core_holds + 1'b1;
+    end
+  end
+
   // bookkeeping
   int      passed = 0;
   int      failed = 0;
@@ -152,7 +175,7 @@
   // Crossing checks. The data must have settled well before the side that takes it.
   logic                   checks_enabled = 1'b0;
   logic [CFG_BITS-1:0]    config_sample;
-  logic [33:0]            status_sample;
+  logic [65:0]            status_sample;
 
   always @(posedge clk) begin
     if (cfg_data !== config_sample) begin
@@ -361,6 +384,71 @@
     end
   endtask
 
+  // Hold count for a given number of core cycles, then wait until the status has settled.
+  task automatic hold_for(input int cycles);
+    @(negedge clk);
+    holding = 1'b1;
+    repeat (cycles) @(negedge clk);
+    holding = 1'b0;
+    #(STATUS_SETTLE);
+  endtask
+
+  // Every copied STATUS has bit 2; before the first copy after an APB reset it reads 0.
+  task automatic check_status_word(input logic [31:0] value, input string where);
+    if (value[31:3] != 0 || (value != 0 && value[2] !== 1'b1)) begin
+      miss($sformatf("%s: STATUS 0x%08h", where, value));
+    end
+  endtask
+
+  // Read starting in the first pclk cycle after presetn rises, so it waits for the internal reset.
+  task automatic read_from_apb_release(input logic [11:0] address, output logic [31:0] read_data,
+                                       output int waits);
+    @(posedge pclk);
+    #1000;
+    presetn = 1'b1;
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    paddr = address;
+    waits = 0;
+    @(posedge pclk);
+    #1000;
+    penable = 1'b1;
+    forever begin
+      @(posedge pclk);
+      if (pready) begin
+        break;
+      end
+      waits++;
+      if (waits > 10) begin
+        miss("access after reset never completed");
+        break;
+      end
+    end
+    read_data = prdata;
+    if (pslverr !== 1'b0) begin
+      miss($sformatf("read 0x%03h after the APB reset: pslverr", address));
+    end
+    #1000;
+    psel = 1'b0;
+    penable = 1'b0;
+  endtask
+
+  // Poll STATUS until bit 0 is set; returns the pclk edges from release to that read.
+  task automatic poll_status(input realtime release_at, output logic [31:0] read_data, output int edges);
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(ADDRESS_STATUS, read_data);
+      check_status_word(read_data, "poll after reset");
+      polls++;
+    end while (read_data[0] !== 1'b1 && polls < 40);
+    if (read_data[0] !== 1'b1) begin
+      miss("STATUS bit 0 never set after the reset");
+    end
+    edges = int'(($realtime - release_at) / APB_PERIOD);
+  endtask
+
   // tests
   initial begin
     logic [31:0] read_data;
@@ -381,7 +469,7 @@
 
     // reset values
     check_reset_values();
-    apb_read_checked(ADDRESS_STATUS, {30'd0, status_stream_busy, status_init_done}, 1'b0);
+    apb_read_checked(ADDRESS_STATUS, {29'd0, status_refreshed, status_stream_busy, status_init_done}, 1'b0);
     if (config_regs != RESET_CONFIG) begin
       miss("configuration vector differs from the reset values");
     end
@@ -416,7 +504,7 @@
     apb_write_checked(12'h011, 32'h5, 1'b1);
     apb_write_checked(12'h02C, 32'h5, 1'b1);
     apb_write_checked(12'hFFC, 32'h5, 1'b1);
-    apb_read_checked(12'h00C, 32'h0, 1'b1);
+    apb_read_checked(ADDRESS_HOLD_CYCLES, 32'h0, 1'b0);
     apb_read_checked(12'h012, 32'h0, 1'b1);
     apb_read_checked(12'h02C, 32'h0, 1'b1);
     apb_read_checked(12'h810, 32'h0, 1'b1);
@@ -433,7 +521,7 @@
       miss($sformatf("BLOCKS_CLOSED 0x%08h lags the core value 0x%08h by more than 200 ns", read_data, value));
     end
     apb_read(ADDRESS_STATUS, read_data);
-    if (read_data[0] !== 1'b1 || read_data[31:2] != 0) begin
+    if (read_data[0] !== 1'b1 || read_data[2] !== 1'b1 || read_data[31:3] != 0) begin
       miss($sformatf("STATUS read 0x%08h", read_data));
     end
     close_test("status copied from the core");
@@ -596,6 +684,99 @@
     apb_read_checked(ADDRESS_SEED_ROW2, 32'hFFFF_FFFF, 1'b0);
     close_test("apb_pready falls with presetn");
 
+    // HOLD_CYCLES once settled, and refused writes
+    hold_for(700 + $urandom % 300);
+    value = core_holds;
+    apb_read_checked(ADDRESS_HOLD_CYCLES, value, 1'b0);
+    apb_write_checked(ADDRESS_HOLD_CYCLES, 32'h0, 1'b1);
+    apb_write_checked(ADDRESS_HOLD_CYCLES, 32'hFFFF_FFFF, 1'b1);
+    apb_read_checked(ADDRESS_HOLD_CYCLES, value, 1'b0);
+    apb_read(ADDRESS_STATUS, read_data);
+    check_status_word(read_data, "settled");
+    if (read_data[0] !== 1'b1 || read_data[2] !== 1'b1) begin
+      miss($sformatf("STATUS 0x%08h without bits 0 and 2", read_data));
+    end
+    close_test("HOLD_CYCLES settled, read-only, STATUS bit 2");
+
+    // reads while the core counts, at many phases
+    begin
+      int longest_lag;
+      longest_lag = 0;
+      @(negedge clk);
+      holding = 1'b1;
+      for (int index = 0; index < 30; index++) begin
+        #(($urandom % 50) * 997 + 1);
+        apb_access(1'b0, ADDRESS_HOLD_CYCLES, '0, read_data, error, waits, completed_at);
+        value = core_holds;
+        if (error || waits != 0 || read_data > value || value - read_data > HOLD_LAG_CYCLES) begin
+          miss($sformatf("HOLD_CYCLES 0x%08h with the core at 0x%08h", read_data, value));
+        end
+        longest_lag = int'(value - read_data) > longest_lag ? int'(value - read_data) : longest_lag;
+      end
+      holding = 1'b0;
+      $display("  longest HOLD_CYCLES lag %0d core cycles over 30 reads", longest_lag);
+    end
+    close_test("HOLD_CYCLES lags the core by at most 200 ns");
+
+    // Core reset alone: the last value stays through the reset, then the
+    // count restarts. The reset outlasts a transfer period.
+    hold_for(400);
+    value = core_holds;
+    @(negedge clk);
+    rst_n = 1'b0;
+    #(300000);
+    apb_read_checked(ADDRESS_HOLD_CYCLES, value, 1'b0);
+    apb_read(ADDRESS_STATUS, read_data);
+    check_status_word(read_data, "in core reset");
+    if (read_data[0] !== 1'b1) begin
+      miss($sformatf("STATUS 0x%08h lost bit 0 in the core reset", read_data));
+    end
+    rst_n = 1'b1;
+    #(STATUS_SETTLE);
+    apb_read_checked(ADDRESS_HOLD_CYCLES, 32'h0, 1'b0);
+    hold_for(150);
+    apb_read_checked(ADDRESS_HOLD_CYCLES, core_holds, 1'b0);
+    if (core_holds != 150) begin
+      miss($sformatf("hold model at %0d after 150 cycles", core_holds));
+    end
+    close_test("HOLD_CYCLES through a core reset alone");
+
+    // APB reset alone, and both, with each status register read first in turn
+    for (int both = 0; both < 2; both++) begin
+      for (int first = 0; first < 3; first++) begin
+        logic [11:0] address;
+        int edges;
+        address = first == 0 ? ADDRESS_HOLD_CYCLES : first == 1 ? ADDRESS_STATUS : ADDRESS_BLOCKS_CLOSED;
+        hold_for(200 + 50 * first);
+        value = core_holds;
+        @(posedge pclk);
+        #1000;
+        presetn = 1'b0;
+        if (both != 0) begin
+          rst_n = 1'b0;
+        end
+        #(4 * APB_PERIOD);
+        rst_n = 1'b1;
+        release_at = $realtime + APB_PERIOD;
+        read_from_apb_release(address, read_data, waits);
+        if (waits < 1 || read_data !== 32'h0) begin
+          miss($sformatf("first read of 0x%03h after the reset: 0x%08h, %0d wait states", address, read_data, waits));
+        end
+        poll_status(release_at, read_data, edges);
+        if (first == 0) begin
+          $display("  %0s: STATUS bit 0 read back %0d pclk edges after presetn rose", both != 0 ? "both resets" : "APB reset",
+                   edges);
+        end
+        #(STATUS_SETTLE);
+        apb_read_checked(ADDRESS_HOLD_CYCLES, both != 0 ? 32'h0 : value, 1'b0);
+        apb_read(ADDRESS_BLOCKS_CLOSED, read_data);
+        if (read_data == 0 || read_data > core_counter) begin
+          miss($sformatf("BLOCKS_CLOSED 0x%08h after the reset, core at 0x%08h", read_data, core_counter));
+        end
+      end
+    end
+    close_test("status registers read 0 after an APB reset until the first transfer");
+
     $display("  shortest cfg_data age at a strobe %0t ps, shortest status age at a capture %0t ps",
              shortest_config_age, shortest_status_age);
     $display("fsb_apb_tb: %0d passed, %0d failed", passed, failed);
diff -ruN a/tests/unit/fsb_hold_counter.f b/tests/unit/fsb_hold_counter.f
--- a/tests/unit/fsb_hold_counter.f
+++ b/tests/unit/fsb_hold_counter.f
@@ -0,0 +1,4 @@
+rtl/fsb_clock_gate.sv
+tests/models/ICGx1_ASAP7_75t_R.sv
+rtl/fsb_hold_counter.sv
+tests/unit/fsb_hold_counter_tb.sv
diff -ruN a/tests/unit/fsb_hold_counter_tb.sv b/tests/unit/fsb_hold_counter_tb.sv
--- a/tests/unit/fsb_hold_counter_tb.sv
+++ b/tests/unit/fsb_hold_counter_tb.sv
@@ -0,0 +1,235 @@
+// Unit testbench of the hold counter at reduced widths, where the wrap is in reach
+`timescale 1ps / 1ps
+
+module fsb_hold_counter_tb;
+
+  localparam realtime PERIOD = 1000;
+  localparam int NARROW = 4;
+  localparam int WIDE = 6;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  logic desc_valid = 1'b0;
+  logic ready = 1'b0;
+  logic [NARROW-1:0] count_narrow;
+  logic [WIDE-1:0] count_wide;
+
+  initial begin
+    forever #(PERIOD / 2) clk = ~clk;
+  end
+
+  // Two widths on the same inputs
+  fsb_hold_counter #(.WIDTH(NARROW)) u_narrow (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .desc_valid(desc_valid),
+    .ready(ready),
+    .count(count_narrow)
+  );
+
+  fsb_hold_counter #(.WIDTH(WIDE)) u_wide (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .desc_valid(desc_valid),
+    .ready(ready),
+    .count(count_wide)
+  );
+
+  // Reference: armed by the first ready after reset, the hold registered,
+  // and the count one cycle behind it
+  bit model_armed;
+  bit model_held;
+  longint model_holds;
+  longint holds_seen;
+  int narrow_wraps;
+  int wide_wraps;
+  logic [NARROW-1:0] previous_narrow;
+  logic [WIDE-1:0] previous_wide;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      model_armed = 0;
+      model_held = 0;
+      model_holds = 0;
+    end else begin
+      model_holds += model_held;
+      model_held = model_armed && desc_valid && !ready;
+      model_armed = model_armed || ready;
+      holds_seen += model_held;
+    end
+  end
+
+  // bookkeeping
+  int passed = 0;
+  int failed = 0;
+  int test_errors = 0;
+  longint cycles_checked = 0;
+
+  task automatic miss(input string message);
+    if (test_errors < 10) begin
+      $display("MISS %0t: %s", $realtime, message);
+    end
+    test_errors++;
+  endtask
+
+  task automatic close_test(input string name);
+    if (test_errors == 0) begin
+      $display("PASS %s", name);
+      passed++;
+    end else begin
+      $display("FAIL %s (%0d errors)", name, test_errors);
+      failed++;
+    end
+    test_errors = 0;
+  endtask
+
+  // Compared at every falling edge, half a cycle after the flops have moved
+  always @(negedge clk) begin
+    cycles_checked++;
+    if (count_narrow !== NARROW'(model_holds)) begin
+      miss($sformatf("WIDTH %0d count %0d, expected %0d (%0d holds)", NARROW, count_narrow, NARROW'(model_holds),
+                     model_holds));
+    end
+    if (count_wide !== WIDE'(model_holds)) begin
+      miss($sformatf("WIDTH %0d count %0d, expected %0d (%0d holds)", WIDE, count_wide, WIDE'(model_holds),
+                     model_holds));
+    end
+    if (!rst && previous_narrow == '1 && count_narrow == '0) begin
+      narrow_wraps++;
+    end
+    if (!rst && previous_wide == '1 && count_wide == '0) begin
+      wide_wraps++;
+    end
+    previous_narrow = count_narrow;
+    previous_wide = count_wide;
+  end
+
+  // Inputs change at the falling edge
+  task automatic drive(input logic valid_value, input logic ready_value, input int cycles);
+    repeat (cycles) begin
+      @(negedge clk);
+      desc_valid = valid_value;
+      ready = ready_value;
+    end
+  endtask
+
+  task automatic reset_for(input int cycles);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (cycles) @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  task automatic expect_counts(input longint holds, input string where);
+    @(negedge clk);
+    @(negedge clk);
+    if (model_holds != holds) begin
+      miss($sformatf("%s: the reference counted %0d holds, the test meant %0d", where, model_holds, holds));
+    end
+    if (count_narrow !== NARROW'(holds) || count_wide !== WIDE'(holds)) begin
+      miss($sformatf("%s: counts %0d and %0d after %0d holds", where, count_narrow, count_wide, holds));
+    end
+  endtask
+
+  initial begin
+    int seed;
+    int wraps_before;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    model_armed = 0;
+    model_held = 0;
+    model_holds = 0;
+    holds_seen = 0;
+    narrow_wraps = 0;
+    wide_wraps = 0;
+    previous_narrow = '0;
+    previous_wide = '0;
+
+    // reset with a beat offered and ready low
+    desc_valid = 1'b1;
+    ready = 1'b0;
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    expect_counts(0, "after reset");
+    close_test("reset clears the count");
+
+    // Not armed: an offered beat with ready low since reset never counts,
+    // for longer than either width could hold.
+    drive(1'b1, 1'b0, 3 * (1 << WIDE));
+    expect_counts(0, "before ready first rose");
+    close_test("no count before ready first rises");
+
+    // armed by one cycle of ready, then held past both wraps
+    drive(1'b1, 1'b1, 1);
+    drive(1'b0, 1'b0, 5);
+    drive(1'b1, 1'b1, 7);
+    expect_counts(0, "idle and accepted cycles");
+    wraps_before = narrow_wraps;
+    drive(1'b1, 1'b0, (1 << WIDE) + 9);
+    drive(1'b0, 1'b0, 3);
+    expect_counts((1 << WIDE) + 9, "after a long hold");
+    if (narrow_wraps - wraps_before != (1 << (WIDE - NARROW)) || wide_wraps != 1) begin
+      miss($sformatf("wraps seen: %0d at WIDTH %0d, %0d at WIDTH %0d", narrow_wraps - wraps_before, NARROW,
+                     wide_wraps, WIDE));
+    end
+    close_test("counts held cycles and wraps at 2^WIDTH");
+
+    // Armed stays set with ready low, and a hold after a long pause still counts.
+    drive(1'b0, 1'b0, 20);
+    drive(1'b1, 1'b0, 2);
+    drive(1'b1, 1'b1, 1);
+    drive(1'b0, 1'b1, 4);
+    drive(1'b1, 1'b0, 1);
+    drive(1'b0, 1'b0, 2);
+    expect_counts((1 << WIDE) + 12, "after single holds");
+    close_test("armed stays set");
+
+    // reset in the middle of a hold, with the beat still offered after it
+    drive(1'b1, 1'b0, 5);
+    reset_for(4);
+    drive(1'b1, 1'b0, 30);
+    expect_counts(0, "after a reset in mid-hold");
+    drive(1'b1, 1'b1, 1);
+    drive(1'b1, 1'b0, 3);
+    drive(1'b0, 1'b0, 1);
+    expect_counts(3, "after the first ready since the reset");
+    close_test("reset clears the count and disarms");
+
+    // random valid, ready and resets against the reference
+    for (int step = 0; step < 20000; step++) begin
+      @(negedge clk);
+      desc_valid = ($urandom % 4) != 0;
+      ready = ($urandom % 3) == 0;
+      if ($urandom % 1500 == 0) begin
+        rst = 1'b1;
+      end else if (rst && $urandom % 3 == 0) begin
+        rst = 1'b0;
+      end
+    end
+    rst = 1'b0;
+    drive(1'b0, 1'b0, 3);
+    if (narrow_wraps < 20 || wide_wraps < 5) begin
+      miss($sformatf("random phase wrapped only %0d and %0d times", narrow_wraps, wide_wraps));
+    end
+    close_test("random valid, ready and resets");
+
+    $display("%0d cycles compared, %0d holds, wraps %0d at WIDTH %0d and %0d at WIDTH %0d", cycles_checked,
+             holds_seen, narrow_wraps, NARROW, wide_wraps, WIDE);
+    $display("fsb_hold_counter_tb: %0d passed, %0d failed", passed, failed);
+    if (failed != 0) begin
+      $fatal(1, "fsb_hold_counter_tb failed");
+    end
+    $finish;
+  end
+
+  initial begin
+    #(100_000_000);
+    $display("fsb_hold_counter_tb: time-out");
+    $fatal(1, "time-out");
+  end
+
+endmodule
diff -ruN a/tests/unit/run_fsb_hold_counter.sh b/tests/unit/run_fsb_hold_counter.sh
--- a/tests/unit/run_fsb_hold_counter.sh
+++ b/tests/unit/run_fsb_hold_counter.sh
@@ -0,0 +1,12 @@
+#!/bin/sh
+# Build the hold counter unit bench and run it over several seeds
+set -e
+cd "$(dirname "$0")/../.."
+out=build/unit/hold_counter/obj
+mkdir -p build/unit/hold_counter
+verilator --binary --timing -j 2 --assert --x-assign unique --x-initial unique \
+  --timescale 1ps/1ps --top-module fsb_hold_counter_tb -Mdir "$out" -o fsb_hold_counter_tb \
+  -f tests/unit/fsb_hold_counter.f > build/unit/hold_counter/build.log
+for seed in 1 2 3; do
+  "$out/fsb_hold_counter_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
+done
