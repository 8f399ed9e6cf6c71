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
