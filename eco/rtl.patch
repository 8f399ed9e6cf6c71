diff -ruN a/rtl/fsb_apb_regs.sv b/rtl/fsb_apb_regs.sv
--- a/rtl/fsb_apb_regs.sv
+++ b/rtl/fsb_apb_regs.sv
@@ -20,13 +20,16 @@
   output logic [CFG_BITS-1:0] config_regs,
   input  logic                status_init_done,
   input  logic                status_stream_busy,
-  input  logic [31:0]         status_blocks_closed
+  input  logic [31:0]         status_blocks_closed,
+  input  logic [31:0]         status_hold_cycles,
+  input  logic                status_refreshed
 );
 
   // register map
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_BLOCKS_CLOSED = 12'h008;
+  localparam logic [11:0] ADDRESS_HOLD_CYCLES = 12'h00C;
   localparam logic [11:0] ADDRESS_SEED_ROW0 = 12'h010;
   localparam logic [11:0] ADDRESS_SEED_ROW1 = 12'h014;
   localparam logic [11:0] ADDRESS_SEED_ROW2 = 12'h018;
@@ -62,12 +65,16 @@
       end
       ADDRESS_STATUS: begin
         writable = 1'b0;
-        read_value = {30'd0, status_stream_busy, status_init_done};
+        read_value = {29'd0, status_refreshed, status_stream_busy, status_init_done};
       end
       ADDRESS_BLOCKS_CLOSED: begin
         writable = 1'b0;
         read_value = status_blocks_closed;
       end
+      ADDRESS_HOLD_CYCLES: begin
+        writable = 1'b0;
+        read_value = status_hold_cycles;
+      end
       ADDRESS_SEED_ROW0: read_value = seed_row0;
       ADDRESS_SEED_ROW1: read_value = seed_row1;
       ADDRESS_SEED_ROW2: read_value = seed_row2;
diff -ruN a/rtl/fsb_config_cdc.sv b/rtl/fsb_config_cdc.sv
--- a/rtl/fsb_config_cdc.sv
+++ b/rtl/fsb_config_cdc.sv
@@ -12,6 +12,8 @@
   output logic                status_init_done,
   output logic                status_stream_busy,
   output logic [31:0]         status_blocks_closed,
+  output logic [31:0]         status_hold_cycles,
+  output logic                status_refreshed,
 
   input  logic                clk,
   input  logic                rst,
@@ -19,10 +21,11 @@
   output logic [CFG_BITS-1:0] cfg_data,
   input  logic                init_done,
   input  logic                stream_busy,
-  input  logic [31:0]         blocks_closed
+  input  logic [31:0]         blocks_closed,
+  input  logic [31:0]         hold_cycles
 );
 
-  localparam int STATUS_BITS = 34;
+  localparam int STATUS_BITS = 66;
   localparam int SETTLE_CYCLES = 48;
 
   typedef enum logic [1:0] {
@@ -38,6 +41,7 @@
   logic                   load_hold;
   logic [CFG_BITS-1:0]    config_hold;
   logic [STATUS_BITS-1:0] status_apb;
+  logic                   refreshed;
 
   logic                   request_sync;
   logic                   acknowledge;
@@ -62,6 +66,7 @@
       loop_state <= LOOP_LOAD;
       request <= 1'b0;
       status_apb <= '0;
+      refreshed <= 1'b0;
     end else begin
       case (loop_state)
         LOOP_LOAD: begin
@@ -74,6 +79,7 @@
         default: begin
           if (acknowledged) begin
             status_apb <= status_hold;
+            refreshed <= 1'b1;
             loop_state <= LOOP_SEND;
           end
         end
@@ -92,6 +98,8 @@
   assign status_init_done = status_apb[0];
   assign status_stream_busy = status_apb[1];
   assign status_blocks_closed = status_apb[33:2];
+  assign status_hold_cycles = status_apb[65:34];
+  assign status_refreshed = refreshed;
 
   // core side
   fsb_sync u_request_sync (
@@ -131,7 +139,7 @@
   // The status keeps its last value through a core reset, as the APB side may take it then.
   always_ff @(posedge clk) begin
     if (!rst && new_request) begin
-      status_hold <= {blocks_closed, stream_busy, init_done};
+      status_hold <= {hold_cycles, blocks_closed, stream_busy, init_done};
     end
   end
 
diff -ruN a/rtl/fsb_hold_counter.sv b/rtl/fsb_hold_counter.sv
--- a/rtl/fsb_hold_counter.sv
+++ b/rtl/fsb_hold_counter.sv
@@ -0,0 +1,48 @@
+// Hold counter of the descriptor link. It counts the core cycles in which the parser
+// offers a beat and the block holds it back, from the first cycle after the core reset
+// in which desc_ready is high, so the initialization pass never counts. The count
+// wraps, and only a core reset clears it.
+module fsb_hold_counter #(
+  parameter int WIDTH = 32
+) (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic             scan_en,
+  input  logic             desc_valid,
+  input  logic             ready,
+  output logic [WIDTH-1:0] count
+);
+
+  logic armed;
+  logic held;
+  logic count_clk;
+
+  // held beat, registered at the link
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      armed <= 1'b0;
+      held <= 1'b0;
+    end else begin
+      armed <= armed | ready;
+      held <= armed & desc_valid & ~ready;
+    end
+  end
+
+  // count, clocked only in a cycle after a hold
+  fsb_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(held),
+    .reset(rst),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (rst) begin
+      count <= '0;
+    end else begin
+      count <= count + 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/jhelum_fsb.sv b/rtl/jhelum_fsb.sv
--- a/rtl/jhelum_fsb.sv
+++ b/rtl/jhelum_fsb.sv
@@ -156,6 +156,9 @@
   logic                                      status_init_done;
   logic                                      status_stream_busy;
   logic [31:0]                               status_blocks_closed;
+  logic [31:0]                               status_hold_cycles;
+  logic                                      status_refreshed;
+  logic [31:0]                               hold_cycles;
   logic                                      apb_ready_q;
 
   // ingress, hashing and dispatch
@@ -202,6 +205,15 @@
 
   assign desc_ready = front_ready & core_reset_n;
 
+  fsb_hold_counter u_hold_counter (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
+    .desc_valid(desc_valid),
+    .ready(front_ready),
+    .count(hold_cycles)
+  );
+
   // row bands
   for (genvar row = 0; row < ROWS; row++) begin : g_row
     fsb_row u_row (
@@ -421,7 +433,9 @@
     .config_regs(config_regs),
     .status_init_done(status_init_done),
     .status_stream_busy(status_stream_busy),
-    .status_blocks_closed(status_blocks_closed)
+    .status_blocks_closed(status_blocks_closed),
+    .status_hold_cycles(status_hold_cycles),
+    .status_refreshed(status_refreshed)
   );
 
   assign apb_pready = apb_ready_q & apb_reset_n;
@@ -433,13 +447,16 @@
     .status_init_done(status_init_done),
     .status_stream_busy(status_stream_busy),
     .status_blocks_closed(status_blocks_closed),
+    .status_hold_cycles(status_hold_cycles),
+    .status_refreshed(status_refreshed),
     .clk(clk),
     .rst(rst),
     .cfg_strobe(cfg_strobe),
     .cfg_data(cfg_data),
     .init_done(init_done),
     .stream_busy(stream_busy),
-    .blocks_closed(blocks_closed)
+    .blocks_closed(blocks_closed),
+    .hold_cycles(hold_cycles)
   );
 
   // The scan chains are stitched after placement.
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
   "rtl/fsb_hash_config.sv",
   "rtl/fsb_hash_stages.sv",
   "rtl/fsb_hh_tracker.sv",
+  "rtl/fsb_hold_counter.sv",
   "rtl/fsb_ingress.sv",
   "rtl/fsb_merger.sv",
   "rtl/fsb_reset_sync.sv",
