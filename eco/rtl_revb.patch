diff -ru a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -32,10 +32,10 @@
     logic         core_active;
     logic         cut_req;
     logic         cut_ack;
-    logic [63:0]  cut_hold;
+    logic [65:0]  cut_hold;
     logic         snap_req;
     logic         snap_ack;
-    logic [256:0] snap_hold;
+    logic [258:0] snap_hold;
 
     ring_chain #(
         .LANES (LANES)
diff -ru a/rtl/ring_chain.sv b/rtl/ring_chain.sv
--- a/rtl/ring_chain.sv
+++ b/rtl/ring_chain.sv
@@ -16,10 +16,10 @@
     input  logic         core_active,
     output logic         cut_req,
     input  logic         cut_ack,
-    output logic [63:0]  cut_hold,
+    output logic [65:0]  cut_hold,
     input  logic         snap_req,
     output logic         snap_ack,
-    input  logic [256:0] snap_hold
+    input  logic [258:0] snap_hold
 );
 
     // ------------------------------------------------------------------
@@ -29,7 +29,7 @@
     localparam logic [31:0] SEED_RESET = {4'd0, 8'd6, 10'd48, 10'd48};
     localparam logic [31:0] FINE_RESET = {8'd0, 8'd3, 8'd6, 8'd6};
     localparam logic [31:0] CHI_RESET  = {20'd0, 12'd200};
-    localparam logic [3:0]  REVISION   = 4'hA;
+    localparam logic [3:0]  REVISION   = 4'hB;
     localparam logic [2:0]  LANE_COUNT = 3'(LANES);
 
     logic [383:0] chain;
@@ -39,6 +39,7 @@
     logic [31:0]  status;
     logic [255:0] count_image;
     logic         drain_image;
+    logic [1:0]   flag_image;
     logic         active_sync;
     logic         active_seen;
     logic         cut_ack_sync;
@@ -125,7 +126,7 @@
     // Status word
     // ------------------------------------------------------------------
 
-    assign status = {20'd0, REVISION, 1'b0, LANE_COUNT, 1'b0, cut_busy, drain_image, active_sync};
+    assign status = {20'd0, REVISION, flag_image[1], LANE_COUNT, flag_image[0], cut_busy, drain_image, active_sync};
 
     // ------------------------------------------------------------------
     // Chain and cut registers
@@ -195,9 +196,10 @@
         end
     end
 
-    // holding register, no reset, stable while the request is high
+    // holding register, no reset, stable while the request is high; the
+    // flag clear bits of CUT_CHI travel on top of the cuts
     always_ff @(posedge hold_clk) begin
-        cut_hold <= {cut_chi[11:0], cut_fine[23:0], cut_seed[27:0]};
+        cut_hold <= {cut_chi[13:12], cut_chi[11:0], cut_fine[23:0], cut_seed[27:0]};
     end
 
     // ------------------------------------------------------------------
@@ -218,9 +220,11 @@
         if (!ring_rst_n) begin
             count_image <= '0;
             drain_image <= 1'b0;
+            flag_image  <= '0;
         end else begin
             count_image <= snap_hold[255:0];
             drain_image <= snap_hold[256];
+            flag_image  <= snap_hold[258:257];
         end
     end
 
diff -ru a/rtl/ring_core.sv b/rtl/ring_core.sv
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -14,10 +14,10 @@
     output logic             core_active,
     input  logic             cut_req,
     output logic             cut_ack,
-    input  logic [63:0]      cut_hold,
+    input  logic [65:0]      cut_hold,
     output logic             snap_req,
     input  logic             snap_ack,
-    output logic [256:0]     snap_hold,
+    output logic [258:0]     snap_hold,
     output logic [9:0]       seed_dcol,
     output logic [9:0]       seed_drow,
     output logic [7:0]       seed_dtime,
@@ -45,6 +45,9 @@
     logic                   core_reset;
     logic                   copy_load;
     logic                   copy_clk;
+    logic [1:0]             bin_drop;
+    logic [1:0]             flag_clear;
+    logic [1:0]             overflow_flag;
     logic                   open_clk;
     logic                   hold_clk;
 
@@ -104,7 +107,7 @@
         if (!rst_n) begin
             cut_copy <= CUT_RESET;
         end else begin
-            cut_copy <= cut_hold;
+            cut_copy <= cut_hold[63:0];
         end
     end
 
@@ -180,6 +183,24 @@
     end
 
     // ------------------------------------------------------------------
+    // Bin overflow flags, revision B
+    // ------------------------------------------------------------------
+
+    // Set by the binners' drop events (counters 7 and 8) and cleared by a
+    // cut transfer that carries the plane's clear bit. A drop in the
+    // cycle of the clear leaves the flag set.
+    assign bin_drop   = {count_inc[8][0], count_inc[7][0]};
+    assign flag_clear = {2{copy_load}} & cut_hold[65:64];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow_flag <= '0;
+        end else begin
+            overflow_flag <= bin_drop | (overflow_flag & ~flag_clear);
+        end
+    end
+
+    // ------------------------------------------------------------------
     // Counter snapshot to the ring
     // ------------------------------------------------------------------
 
@@ -205,7 +226,7 @@
     );
 
     always_ff @(posedge hold_clk) begin
-        snap_hold <= {drain, counter};
+        snap_hold <= {overflow_flag, drain, counter};
     end
 
 endmodule
diff -ru a/rtl/track_arbiter.sv b/rtl/track_arbiter.sv
--- a/rtl/track_arbiter.sv
+++ b/rtl/track_arbiter.sv
@@ -119,7 +119,7 @@
     // The candidate is compared with every entry as the table stands, and
     // with the candidate in the loop stage, whose write is not yet in the
     // table. The per-plane matches are kept as separate nets for the
-    // revision B share rule.
+    // close-pair rule.
     (* keep *) logic [ENTRIES-1:0] match0;
     (* keep *) logic [ENTRIES-1:0] match1;
     (* keep *) logic [ENTRIES-1:0] match2;
@@ -149,8 +149,11 @@
         prior_lower  = compare_chi < loop_chi;
     end
 
-    assign share       = match0 | match1 | match2 | match3;
-    assign prior_share = prior_match0 | prior_match1 | prior_match2 | prior_match3;
+    // Close pair, revision B
+    // A single shared hit on an inner plane is no share, so an outer
+    // match or both inner matches are needed.
+    assign share       = match0 | match3 | (match1 & match2);
+    assign prior_share = prior_match0 | prior_match3 | (prior_match1 & prior_match2);
 
     logic [ENTRIES-1:0] loop_share;
     logic [ENTRIES-1:0] loop_block;
