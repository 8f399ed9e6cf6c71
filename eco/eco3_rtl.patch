diff -ruN a/rtl/fsb_apb_regs.sv b/rtl/fsb_apb_regs.sv
--- a/rtl/fsb_apb_regs.sv
+++ b/rtl/fsb_apb_regs.sv
@@ -22,6 +22,7 @@
   input  logic                status_stream_busy,
   input  logic [31:0]         status_blocks_closed,
   input  logic [31:0]         status_hold_cycles,
+  input  logic                status_writer_stalled,
   input  logic                status_refreshed
 );
 
@@ -65,7 +66,7 @@
       end
       ADDRESS_STATUS: begin
         writable = 1'b0;
-        read_value = {29'd0, status_refreshed, status_stream_busy, status_init_done};
+        read_value = {27'd0, status_refreshed, status_writer_stalled, status_refreshed, status_stream_busy, status_init_done};
       end
       ADDRESS_BLOCKS_CLOSED: begin
         writable = 1'b0;
@@ -117,7 +118,7 @@
       seed_row2 <= '1;
       seed_fp_low <= '1;
       seed_fp_high <= '1;
-      threshold_low <= '0;
+      threshold_low <= 32'h0000_1000;
       threshold_high <= '0;
     end else if (write_enable) begin
       case (paddr)
diff -ruN a/rtl/fsb_config_cdc.sv b/rtl/fsb_config_cdc.sv
--- a/rtl/fsb_config_cdc.sv
+++ b/rtl/fsb_config_cdc.sv
@@ -13,6 +13,7 @@
   output logic                status_stream_busy,
   output logic [31:0]         status_blocks_closed,
   output logic [31:0]         status_hold_cycles,
+  output logic                status_writer_stalled,
   output logic                status_refreshed,
 
   input  logic                clk,
@@ -22,10 +23,11 @@
   input  logic                init_done,
   input  logic                stream_busy,
   input  logic [31:0]         blocks_closed,
-  input  logic [31:0]         hold_cycles
+  input  logic [31:0]         hold_cycles,
+  input  logic                writer_stalled
 );
 
-  localparam int STATUS_BITS = 66;
+  localparam int STATUS_BITS = 67;
   localparam int SETTLE_CYCLES = 48;
 
   typedef enum logic [1:0] {
@@ -99,6 +101,7 @@
   assign status_stream_busy = status_apb[1];
   assign status_blocks_closed = status_apb[33:2];
   assign status_hold_cycles = status_apb[65:34];
+  assign status_writer_stalled = status_apb[66];
   assign status_refreshed = refreshed;
 
   // core side
@@ -139,7 +142,7 @@
   // The status keeps its last value through a core reset, as the APB side may take it then.
   always_ff @(posedge clk) begin
     if (!rst && new_request) begin
-      status_hold <= {hold_cycles, blocks_closed, stream_busy, init_done};
+      status_hold <= {writer_stalled, hold_cycles, blocks_closed, stream_busy, init_done};
     end
   end
 
diff -ruN a/rtl/fsb_drain.sv b/rtl/fsb_drain.sv
--- a/rtl/fsb_drain.sv
+++ b/rtl/fsb_drain.sv
@@ -41,6 +41,7 @@
   output logic                                   drain_done,
   output logic                                   stream_busy,
   output logic [31:0]                            blocks_closed,
+  output logic                                   writer_stalled,
 
   output logic                                   sk_tvalid,
   output logic [STREAM_BITS-1:0]                 sk_tdata,
@@ -448,6 +449,15 @@
     end
   end
 
+  // writer stall flag, set by any beat that the writer leaves waiting
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      writer_stalled <= 1'b0;
+    end else if (out_valid && !sk_tready) begin
+      writer_stalled <= 1'b1;
+    end
+  end
+
   assign drain_done = last_accepted;
   assign hh_clear = last_accepted;
   assign hh_clear_set = closed_copy;
diff -ruN a/rtl/fsb_hash_pkg.sv b/rtl/fsb_hash_pkg.sv
--- a/rtl/fsb_hash_pkg.sv
+++ b/rtl/fsb_hash_pkg.sv
@@ -7,8 +7,8 @@
   localparam logic [ROWS-1:0][CRC_BITS-1:0] ROW_POLYS = {ROW2_POLY, ROW1_POLY, ROW0_POLY};
   localparam int ROW_SEED_LSB [ROWS] = '{CFG_SEED0_LSB, CFG_SEED1_LSB, CFG_SEED2_LSB};
 
-  // APB register reset values: every seed all ones, threshold zero
-  localparam logic [CFG_BITS-1:0] RESET_CFG = {40'h00_0000_0000, 40'hFF_FFFF_FFFF, {3{32'hFFFF_FFFF}}};
+  // APB register reset values: every seed all ones, threshold 4,096 bytes
+  localparam logic [CFG_BITS-1:0] RESET_CFG = {40'h00_0000_1000, 40'hFF_FFFF_FFFF, {3{32'hFFFF_FFFF}}};
 
   // Most significant key bit first, seed as the start value, no final inversion
   function automatic logic [FP_BITS-1:0] crc(
diff -ruN a/rtl/jhelum_fsb.sv b/rtl/jhelum_fsb.sv
--- a/rtl/jhelum_fsb.sv
+++ b/rtl/jhelum_fsb.sv
@@ -157,6 +157,8 @@
   logic                                      status_stream_busy;
   logic [31:0]                               status_blocks_closed;
   logic [31:0]                               status_hold_cycles;
+  logic                                      status_writer_stalled;
+  logic                                      writer_stalled;
   logic                                      status_refreshed;
   logic [31:0]                               hold_cycles;
   logic                                      apb_ready_q;
@@ -410,6 +412,7 @@
     .drain_done(drain_done),
     .stream_busy(stream_busy),
     .blocks_closed(blocks_closed),
+    .writer_stalled(writer_stalled),
     .sk_tvalid(drain_tvalid),
     .sk_tdata(sk_tdata),
     .sk_tlast(sk_tlast),
@@ -435,6 +438,7 @@
     .status_stream_busy(status_stream_busy),
     .status_blocks_closed(status_blocks_closed),
     .status_hold_cycles(status_hold_cycles),
+    .status_writer_stalled(status_writer_stalled),
     .status_refreshed(status_refreshed)
   );
 
@@ -448,6 +452,7 @@
     .status_stream_busy(status_stream_busy),
     .status_blocks_closed(status_blocks_closed),
     .status_hold_cycles(status_hold_cycles),
+    .status_writer_stalled(status_writer_stalled),
     .status_refreshed(status_refreshed),
     .clk(clk),
     .rst(rst),
@@ -456,7 +461,8 @@
     .init_done(init_done),
     .stream_busy(stream_busy),
     .blocks_closed(blocks_closed),
-    .hold_cycles(hold_cycles)
+    .hold_cycles(hold_cycles),
+    .writer_stalled(writer_stalled)
   );
 
   // The scan chains are stitched after placement.
