diff -ruN a/rtl/fsb_config_cdc.sv b/rtl/fsb_config_cdc.sv
--- a/rtl/fsb_config_cdc.sv
+++ b/rtl/fsb_config_cdc.sv
@@ -2,7 +2,9 @@
 // The APB side loads the configuration into a hold register and toggles a request one
 // cycle later. The core side pulses cfg_strobe, captures the status into its own hold
 // register and toggles the acknowledge. The APB side then takes the status, reloads the
-// configuration and goes round again. Each side resets only its own flops.
+// configuration and goes round again. Each side resets only its own flops, so a reset on
+// one side can make the other take a round whose hold is stale, and the core strobes only
+// a round whose hold was loaded on its own last acknowledge after its reset.
 module fsb_config_cdc
   import fsb_pkg::*;
 (
@@ -42,6 +44,7 @@
   logic                   acknowledged;
   logic                   load_hold;
   logic [CFG_BITS-1:0]    config_hold;
+  logic                   hold_round;
   logic [STATUS_BITS-1:0] status_apb;
   logic                   refreshed;
 
@@ -50,6 +53,8 @@
   logic                   new_request;
   logic [5:0]             settle_count;
   logic                   settled;
+  logic                   primed;
+  logic                   fresh_round;
   logic [STATUS_BITS-1:0] status_hold;
 
   // APB side
@@ -97,6 +102,18 @@
     end
   end
 
+  // hold_round keeps the request from before the toggle that sends the hold, which is the
+  // acknowledge that the APB side saw when it loaded it. It clears with the request, so a
+  // request that an APB reset clears, even the first one after power-up, never passes for a
+  // fresh round.
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst) begin
+      hold_round <= 1'b0;
+    end else if (load_hold) begin
+      hold_round <= request;
+    end
+  end
+
   assign status_init_done = status_apb[0];
   assign status_stream_busy = status_apb[1];
   assign status_blocks_closed = status_apb[33:2];
@@ -127,12 +144,26 @@
   assign settled = settle_count == '0;
   assign new_request = settled && request_sync != acknowledge;
 
+  // The first round after a core reset is answered but not strobed, as its hold may have
+  // been loaded before the reset was released, when the reset cleared the acknowledge.
+  // After that a round is strobed only if its hold was loaded on our current acknowledge.
+  // A request cleared by an APB reset fails that test, because the tag clears with it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      primed <= 1'b0;
+    end else if (new_request) begin
+      primed <= 1'b1;
+    end
+  end
+
+  assign fresh_round = primed && hold_round == acknowledge;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       acknowledge <= 1'b0;
       cfg_strobe <= 1'b0;
     end else begin
-      cfg_strobe <= new_request;
+      cfg_strobe <= new_request && fresh_round;
       if (new_request) begin
         acknowledge <= request_sync;
       end
