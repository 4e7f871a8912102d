diff --git a/rtl/pfc.sv b/rtl/pfc.sv
index 2b031b6..10af978 100644
--- a/rtl/pfc.sv
+++ b/rtl/pfc.sv
@@ -233,6 +233,8 @@ module pfc
   logic                         pf_free_any;
   logic [IDX_W-1:0]             pf_free_index;
   logic                         trk_busy;
+  logic [4:0]                   cfg_pf_limit;
+  logic                         cap_open;
   logic                         send_demand;
   logic                         send_prefetch;
   logic [DEPTH-1:0]             dm_valid;
@@ -282,6 +284,7 @@ module pfc
     .reset          (core_reset),
     .lnk_reset_core (lnk_reset_core),
     .epoch          (epoch),
+    .cfg_pf_limit   (cfg_pf_limit),
     .req_valid      (req_valid),
     .req_pop        (req_pop),
     .req_op         (req_op),
@@ -322,6 +325,7 @@ module pfc
     .pf_free_any    (pf_free_any),
     .pf_free_index  (pf_free_index),
     .trk_busy       (trk_busy),
+    .cap_open       (cap_open),
     .send_demand    (send_demand),
     .send_prefetch  (send_prefetch),
     .dm_valid       (dm_valid),
@@ -458,6 +462,7 @@ module pfc
     .pf_free_index (pf_free_index),
     .trk_busy      (trk_busy),
     .fill_tag_wait (fill_tag_wait),
+    .cap_open      (cap_open),
     .send_demand   (send_demand),
     .send_prefetch (send_prefetch),
     .mc_req_valid  (mc_req_valid),
@@ -539,7 +544,8 @@ module pfc
     .cfg_window      (cfg_window),
     .cfg_explore     (cfg_explore),
     .cfg_spp_sample  (cfg_spp_sample),
-    .cfg_seed        (cfg_seed)
+    .cfg_seed        (cfg_seed),
+    .cfg_pf_limit    (cfg_pf_limit)
   );
 
   // PREFETCHERS
diff --git a/rtl/pfc_csr.sv b/rtl/pfc_csr.sv
index e467f69..fdaf14e 100644
--- a/rtl/pfc_csr.sv
+++ b/rtl/pfc_csr.sv
@@ -47,7 +47,8 @@ module pfc_csr
   output logic [12:0]       cfg_window,
   output logic [5:0]        cfg_explore,
   output logic [3:0]        cfg_spp_sample,
-  output logic [15:0]       cfg_seed
+  output logic [15:0]       cfg_seed,
+  output logic [4:0]        cfg_pf_limit
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -61,12 +62,13 @@ module pfc_csr
   localparam logic [9:0] A_EXPLORE = 10'h004;
   localparam logic [9:0] A_SPP_SAMPLE = 10'h005;
   localparam logic [9:0] A_SEED = 10'h006;
+  localparam logic [9:0] A_PF_LIMIT = 10'h007;
   localparam logic [9:0] A_STATUS = 10'h008;
   localparam logic [9:0] A_BASELINE = 10'h009;
   localparam logic [9:0] A_WINDOWS = 10'h00A;
   localparam logic [9:0] A_COUNTERS = 10'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h5046_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5046_4302;
 
   // CORE SIDE EVENT PAIRS
   // ctl_phase equals the divider flop, so a control edge comes at each core
@@ -136,7 +138,7 @@ module pfc_csr
 
   always_comb begin
     case (aw_word)
-      A_CTRL, A_DEGREE, A_WINDOW, A_EXPLORE, A_SPP_SAMPLE, A_SEED:
+      A_CTRL, A_DEGREE, A_WINDOW, A_EXPLORE, A_SPP_SAMPLE, A_SEED, A_PF_LIMIT:
         write_error = 1'b0;
       default:
         write_error = 1'b1;
@@ -175,6 +177,7 @@ module pfc_csr
 
   // SETTINGS
   logic [3:0] ctrl;
+  logic [4:0] pf_limit;
 
   always_ff @(posedge ctl_ck) begin
     if (ctl_reset) begin
@@ -184,6 +187,7 @@ module pfc_csr
       cfg_explore <= 6'd8;
       cfg_spp_sample <= 4'd8;
       cfg_seed <= 16'hACE1;
+      pf_limit <= 5'd24;
     end else if (write_fire) begin
       case (aw_word)
         A_CTRL: begin
@@ -214,6 +218,10 @@ module pfc_csr
           if (w_strb[1])
             cfg_seed[15:8] <= w_data[15:8];
         end
+        A_PF_LIMIT: begin
+          if (w_strb[0])
+            pf_limit <= w_data[4:0];
+        end
         default: ;
       endcase
     end
@@ -223,6 +231,7 @@ module pfc_csr
   assign cfg_bop_en = ctrl[1];
   assign cfg_spp_en = ctrl[2];
   assign cfg_tuner_en = ctrl[3];
+  assign cfg_pf_limit = pf_limit;
 
   // READ CHANNEL
   logic        ar_full;
@@ -253,6 +262,8 @@ module pfc_csr
         read_value[3:0] = cfg_spp_sample;
       A_SEED:
         read_value[15:0] = cfg_seed;
+      A_PF_LIMIT:
+        read_value[4:0] = pf_limit;
       A_STATUS: begin
         read_value[5:0] = status_degree;
         read_value[8] = status_walk_busy;
diff --git a/rtl/pfc_sched.sv b/rtl/pfc_sched.sv
index d167c1d..5017b8a 100644
--- a/rtl/pfc_sched.sv
+++ b/rtl/pfc_sched.sv
@@ -23,6 +23,7 @@ module pfc_sched
   input  logic [IDX_W-1:0]  pf_free_index,
   input  logic              trk_busy,
   input  logic              fill_tag_wait,
+  input  logic              cap_open,
   output logic              send_demand,
   output logic              send_prefetch,
 
@@ -117,7 +118,7 @@ module pfc_sched
   // prefetch entry is written through TRK in the cycle it is loaded.
   assign can_load = !mc_req_valid || mc_req_ready;
   assign take_demand = !queue_empty || push_valid;
-  assign take_prefetch = !take_demand && cq_head_ready && pf_free_any && !trk_busy && !fill_tag_wait;
+  assign take_prefetch = !take_demand && cq_head_ready && pf_free_any && !trk_busy && !fill_tag_wait && cap_open;
   assign send_demand = can_load && take_demand;
   assign send_prefetch = can_load && take_prefetch;
 
diff --git a/rtl/pfc_track.sv b/rtl/pfc_track.sv
index f6f0797..937172c 100644
--- a/rtl/pfc_track.sv
+++ b/rtl/pfc_track.sv
@@ -8,6 +8,7 @@ module pfc_track
   input  logic                         reset,
   input  logic                         lnk_reset_core,
   output logic                         epoch,
+  input  logic [4:0]                   cfg_pf_limit,
 
   // RD
   input  logic                         req_valid,
@@ -58,6 +59,7 @@ module pfc_track
   output logic                         pf_free_any,
   output logic [IDX_W-1:0]             pf_free_index,
   output logic                         trk_busy,
+  output logic                         cap_open,
   input  logic                         send_demand,
   input  logic                         send_prefetch,
 
@@ -102,6 +104,7 @@ module pfc_track
 );
 
   localparam int COUNT_W = 6;
+  localparam int SENT_W = $clog2(DEPTH + 1);
 
   // LINK EPOCH
   logic lnk_reset_last;
@@ -416,6 +419,36 @@ module pfc_track
     end
   end
 
+  // PREFETCH CAP
+  // The cap is decided one cycle ahead from the count after this edge, so the
+  // load condition takes a flop and no compare. send_prefetch arrives late, so
+  // it only selects between two compares made without it.
+  logic [SENT_W-1:0] sent_count;    // entries in state sent
+  logic              sent_leave;
+  logic [SENT_W-1:0] sent_kept;
+  logic              open_after_load;
+  logic              open_after_idle;
+
+  // A prefetch return is routed only while its entry is sent, so a move
+  // always clears one pf_sent bit.
+  assign sent_leave = move_valid && move_prefetch;
+  assign sent_kept = sent_count - SENT_W'(sent_leave);
+  assign open_after_load = COUNT_W'(sent_kept) + 1'b1 < COUNT_W'(cfg_pf_limit);
+  assign open_after_idle = COUNT_W'(sent_kept) < COUNT_W'(cfg_pf_limit);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      sent_count <= '0;
+      cap_open <= 1'b0;
+    end else if (send_prefetch) begin
+      sent_count <= sent_kept + 1'b1;
+      cap_open <= open_after_load;
+    end else begin
+      sent_count <= sent_kept;
+      cap_open <= open_after_idle;
+    end
+  end
+
   // CANDIDATE QUEUE
   logic             head_valid;
   logic             head_advance;
