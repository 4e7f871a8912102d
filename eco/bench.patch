diff --git a/design.json b/design.json
index ee35c76..39825fc 100644
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=fill",
       "+test=rst_core",
       "+test=rst_lnk",
-      "+test=rst_ctl",
+      "+test=rst_ctl,limit",
       "+test=csr",
       "+test=tuner",
       "+test=spp",
diff --git a/tb/pfc_tb.sv b/tb/pfc_tb.sv
index 9c8e2d5..4eb1a87 100644
--- a/tb/pfc_tb.sv
+++ b/tb/pfc_tb.sv
@@ -476,6 +476,69 @@ module pfc_tb;
     end
   end
 
+  // PREFETCH CAP
+  // A prefetch id is outstanding from the first cycle in which it is presented on mc_req until its return is
+  // transferred on mc_rsp. A new one may appear at a core edge only if fewer than PF_LIMIT were outstanding in
+  // the cycle before that edge, so a return transferred at the same edge still counts. The block applies a
+  // write one core cycle late, so the old value stays allowed for two core cycles after axi_bvalid rises, and
+  // for eight after ctl_rst_n falls.
+  localparam int PF_LIMIT_RESET = 24;
+  int cap_limit = PF_LIMIT_RESET;
+  int cap_old = PF_LIMIT_RESET;
+  longint cap_old_until = -1;
+  bit cap_write_pending = 1'b0;
+  int cap_write_value = 0;
+  int cap_count_at_write = 0;
+  bit cap_bvalid_was = 1'b0;
+  bit cap_ctl_was = 1'b0;
+  bit prefetch_open[64];
+  int prefetch_id_returns[64];
+  int prefetch_returning = -1;     // id of a return transferred at the coming core edge
+  int prefetch_count = 0;
+  int prefetch_peak = 0;
+  longint prefetch_loads = 0;
+
+  function automatic void cap_load(input int id);
+    if (prefetch_open[id])
+      return;
+    if (!(prefetch_count < cap_limit || (core_cycle <= cap_old_until && prefetch_count < cap_old)))
+      fail($sformatf("prefetch id %0d appeared on mc_req with %0d prefetch ids outstanding, PF_LIMIT %0d", id,
+                     prefetch_count, cap_limit));
+    prefetch_open[id] = 1'b1;
+    prefetch_count++;
+    prefetch_loads++;
+    if (prefetch_count > prefetch_peak)
+      prefetch_peak = prefetch_count;
+  endfunction
+
+  function automatic void cap_return(input int id);
+    if (id >= PREFETCH_IDS && prefetch_open[id]) begin
+      prefetch_open[id] = 1'b0;
+      prefetch_id_returns[id]++;
+      prefetch_count--;
+    end
+  endfunction
+
+  function automatic void cap_follow();
+    if (!ctl_rst_n && cap_ctl_was) begin
+      cap_old = cap_limit;
+      cap_limit = PF_LIMIT_RESET;
+      cap_old_until = core_cycle + 8;
+      cap_write_pending = 1'b0;
+    end
+    if (ctl_rst_n && cap_write_pending && axi_bvalid === 1'b1 && !cap_bvalid_was) begin
+      cap_write_pending = 1'b0;
+      if (axi_bresp === RESP_OKAY) begin
+        cap_old = cap_limit;
+        cap_limit = cap_write_value;
+        cap_old_until = core_cycle + 1;
+        cap_count_at_write = prefetch_count;
+      end
+    end
+    cap_bvalid_was = axi_bvalid === 1'b1;
+    cap_ctl_was = ctl_rst_n;
+  endfunction
+
   // CONTROLLER MODEL
   // Keeps same-line order, versions each line by its writes and returns a read's data as of its acceptance.
   int core_reset_low = 0;
@@ -503,6 +566,9 @@ module pfc_tb;
     presenting = 1'b0;
     return_taken = 1'b0;
     request_held = 1'b0;
+    prefetch_open = '{default: 1'b0};
+    prefetch_returning = -1;
+    prefetch_count = 0;
   endfunction
 
   function automatic void check_presented();
@@ -671,6 +737,7 @@ module pfc_tb;
       core_cycle++;
       if (hands_off)
         continue;
+      cap_follow();
 
       // RESET
       if (!core_rst_n) begin
@@ -699,9 +766,15 @@ module pfc_tb;
       if (armed && mc_req_valid === 1'b1) begin
         if ($isunknown({mc_req_op, mc_req_addr, mc_req_id, mc_req_tag}))
           fail("mc_req payload is unknown while mc_req_valid is high");
-        else if (!request_was_valid || request_was_taken)
+        else if (!request_was_valid || request_was_taken) begin
           check_presented();
+          if (mc_req_id >= PREFETCH_IDS)
+            cap_load(mc_req_id);
+        end
       end
+      if (prefetch_returning >= 0)
+        cap_return(prefetch_returning);
+      prefetch_returning = -1;
       mc_req_ready = armed && !mc_block && chance(controller_random, mc_ready_pct);
       if (block_prefetch && mc_req_valid === 1'b1 && mc_req_op == MC_PREFETCH && page_of(mc_req_addr) == block_page)
         mc_req_ready = 1'b0;
@@ -744,8 +817,10 @@ module pfc_tb;
       end
       mc_rsp_valid = presenting;
       return_taken = presenting && (mc_rsp_ready === 1'b1);
-      if (return_taken)
+      if (return_taken) begin
+        prefetch_returning = mc_rsp_id;
         complete_return();
+      end
     end
   end
 
@@ -856,6 +931,10 @@ module pfc_tb;
       aw_go = axi_awvalid && axi_awready === 1'b1;
       w_go = axi_wvalid && axi_wready === 1'b1;
     end
+    if (address[11:2] == REG_PF_LIMIT[11:2]) begin
+      cap_write_value = strobe[0] ? int'(value[4:0]) : cap_limit;
+      cap_write_pending = 1'b1;
+    end
     b_delay = chance(test_random, axi_wait_pct) ? 1 + pick(test_random, 3) : 0;
     forever begin
       if (b_delay > 0)
@@ -1183,8 +1262,7 @@ module pfc_tb;
     end
   endtask
 
-  task automatic measure_rate(input int cycles, input string figure);
-    real rate;
+  task automatic window_rate(input int cycles, output real rate);
     @(negedge lnk_clk);
     window_lines = 0;
     window_cycles = 0;
@@ -1193,6 +1271,11 @@ module pfc_tb;
     window_on = 1'b0;
     rate = (window_cycles == 0) ? 0.0 : 64.0 * real'(window_lines) / (LNK_PERIOD * real'(window_cycles));
     $display("rate: %0d lines in %0d link cycles with lnk_rsp_ready high", window_lines, window_cycles);
+  endtask
+
+  task automatic measure_rate(input int cycles, input string figure);
+    real rate;
+    window_rate(cycles, rate);
     if (figure.len() > 0)
       $display("FIGURE %s %0.2f", figure, rate);
     else
@@ -2155,15 +2238,196 @@ module pfc_tb;
       fail("hits, attaches and backend demand reads do not add up to DEMAND_READS after the ctl reset");
   endtask
 
+  // PREFETCH CAP TESTS
+  // Both prefetchers run at a fixed degree of eight lines with the tuner off, so that under the mixed traffic
+  // the candidate queue stays full and the cap decides the loads.
+  task automatic aggressive_prefetching();
+    csr_write(REG_CTRL, 32'h7);
+    csr_write(REG_DEGREE, 32'd32);
+  endtask
+
+  // One cap under the workload's traffic and response back pressure, then drained
+  task automatic limit_phase(input int limit, output int peak, output longint loads);
+    longint earlier[COUNTERS];
+    longint later[COUNTERS];
+    longint first_load;
+    real rate;
+    read_counters(earlier);
+    prefetch_peak = prefetch_count;
+    first_load = prefetch_loads;
+    csr_write(REG_PF_LIMIT, 32'(limit));
+    rsp_ready_pct = 82;
+    traffic = TRAFFIC_MIXED;
+    #(1500.0);
+    window_rate(1000, rate);
+    traffic = TRAFFIC_OFF;
+    rsp_ready_pct = 100;
+    drain(5000.0);
+    read_counters(later);
+    peak = prefetch_peak;
+    loads = prefetch_loads - first_load;
+    $display("limit %0d: %0.2f GB/s, %0d prefetches loaded, at most %0d outstanding, PF_SENT %0d, useful %0d, late %0d",
+             limit, rate, loads, peak, later[C_PF_SENT] - earlier[C_PF_SENT],
+             later[C_PF_USEFUL] - earlier[C_PF_USEFUL], later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES]);
+    if (peak > limit)
+      fail($sformatf("%0d prefetch ids outstanding with PF_LIMIT %0d", peak, limit));
+  endtask
+
+  task automatic test_limit();
+    int peak;
+    int free_peak;
+    longint loads;
+    longint held_loads;
+    longint first_load;
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    bit lowered_open[64];
+    int lowered_returns[64];
+
+    wait_walk();
+    csr_expect(REG_PF_LIMIT, 32'd24, "PF_LIMIT after reset");
+    aggressive_prefetching();
+
+    // CAPS UNDER THE WORKLOAD
+    limit_phase(24, free_peak, loads);
+    limit_phase(4, peak, loads);
+    if (loads == 0 || peak != 4)
+      fail($sformatf("PF_LIMIT 4: %0d prefetches loaded, at most %0d outstanding, expected up to 4", loads, peak));
+    limit_phase(1, peak, loads);
+    if (loads == 0 || peak != 1)
+      fail($sformatf("PF_LIMIT 1: %0d prefetches loaded, at most %0d outstanding, expected 1", loads, peak));
+    limit_phase(0, peak, loads);
+    if (loads != 0)
+      fail($sformatf("PF_LIMIT 0: %0d prefetches loaded", loads));
+    limit_phase(24, peak, loads);
+    if (loads == 0)
+      fail("no prefetch was loaded after PF_LIMIT went from 0 back to 24");
+    if (peak <= 4 && free_peak <= 4)
+      fail($sformatf("setup: at most %0d prefetch ids outstanding with PF_LIMIT 24, so the caps never bound",
+                     peak > free_peak ? peak : free_peak));
+
+    // CAP LOWERED BELOW THE COUNT IN FLIGHT
+    // Returns take four round trips, so that prefetches pile up before the cap falls from 24 to 2.
+    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_before);
+    latency_min = 4 * return_latency;
+    latency_max = 4 * return_latency;
+    rsp_ready_pct = 82;
+    traffic = TRAFFIC_MIXED;
+    `BENCH_WAIT(prefetch_count >= 12, 5000.0, "12 prefetch ids outstanding")
+    csr_write(REG_PF_LIMIT, 32'd2);
+    $display("limit: PF_LIMIT lowered to 2 with %0d prefetch ids outstanding", cap_count_at_write);
+    if (cap_count_at_write <= 2)
+      fail($sformatf("setup: %0d prefetch ids outstanding when PF_LIMIT fell to 2", cap_count_at_write));
+    held_loads = prefetch_loads;
+    lowered_open = prefetch_open;
+    lowered_returns = prefetch_id_returns;
+    `BENCH_WAIT(prefetch_count < 2, 5000.0, "the prefetch ids outstanding to fall below 2")
+    if (prefetch_loads != held_loads)
+      fail($sformatf("%0d prefetch ids appeared before the count outstanding fell below PF_LIMIT 2",
+                     prefetch_loads - held_loads));
+    first_load = prefetch_loads;
+    prefetch_peak = prefetch_count;
+    #(1500.0);
+    $display("limit: %0d prefetches loaded once the count fell below 2, at most %0d outstanding",
+             prefetch_loads - first_load, prefetch_peak);
+    if (prefetch_loads == first_load)
+      fail("no prefetch was loaded after the count outstanding fell below the lowered PF_LIMIT");
+    traffic = TRAFFIC_OFF;
+    rsp_ready_pct = 100;
+    latency_min = return_latency;
+    latency_max = return_latency;
+    drain(8000.0);
+    foreach (lowered_open[id]) begin
+      if (lowered_open[id] && prefetch_id_returns[id] == lowered_returns[id])
+        fail($sformatf("prefetch id %0d, outstanding when PF_LIMIT fell to 2, was never returned", id));
+    end
+    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_after);
+    if (drops_after != drops_before)
+      fail($sformatf("RETURN_DROPS rose by %0d after PF_LIMIT fell below the count in flight",
+                     drops_after - drops_before));
+    csr_write(REG_PF_LIMIT, 32'd24);
+    check_counters();
+    limit_ctl_reset();
+  endtask
+
+  // CTL RESET ALONE WITH THE CAP LOW
+  // The core runs on through two ctl resets. An access to PF_LIMIT is presented in the first ctl cycle after
+  // each, a read after the first and a write after the second, and is held until the AXI port takes it.
+  task automatic limit_ctl_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    logic [31:0] drops;
+    realtime released;
+
+    csr_write(REG_PF_LIMIT, 32'd2);
+    aggressive_prefetching();
+    rsp_ready_pct = 82;
+    traffic = TRAFFIC_MIXED;
+    prefetch_peak = prefetch_count;
+    #(1000.0);
+    if (prefetch_peak != 2)
+      fail($sformatf("setup: at most %0d prefetch ids outstanding with PF_LIMIT 2 before the ctl reset",
+                     prefetch_peak));
+
+    // READ IN THE FIRST CTL CYCLE
+    ctl_rst_n = 1'b0;
+    #(RESET_WIDTH * 2.0);
+    ctl_rst_n = 1'b1;
+    released = $realtime;
+    csr_access_read(REG_PF_LIMIT, value, response);
+    if (value !== 32'd24 || response !== RESP_OKAY)
+      fail($sformatf("first read of PF_LIMIT after a ctl reset gave %h with response %b", value, response));
+    if ($realtime - released > 10.0 * 2.0 * core_period)
+      fail($sformatf("first read of PF_LIMIT after the ctl reset took %0.1f ns", $realtime - released));
+    csr_expect(REG_CTRL, 32'hF, "CTRL after a ctl reset in mid-traffic");
+    aggressive_prefetching();
+    prefetch_peak = prefetch_count;
+    #(1000.0);
+    $display("limit: at most %0d prefetch ids outstanding after the ctl reset", prefetch_peak);
+    if (prefetch_peak <= 2)
+      fail($sformatf("at most %0d prefetch ids outstanding after a ctl reset, PF_LIMIT 2 still binds",
+                     prefetch_peak));
+
+    // Counters restart at the next ctl reset, so returns dropped since this one are judged here.
+    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops);
+    if (drops != 0)
+      fail($sformatf("RETURN_DROPS is %0d after a ctl reset in mid-traffic", drops));
+
+    // WRITE IN THE FIRST CTL CYCLE
+    ctl_rst_n = 1'b0;
+    #(RESET_WIDTH * 2.0);
+    ctl_rst_n = 1'b1;
+    released = $realtime;
+    csr_access_write(REG_PF_LIMIT, 32'd3, 4'hF, 0, response);
+    if (response !== RESP_OKAY)
+      fail($sformatf("first write of PF_LIMIT after a ctl reset answered %b", response));
+    if ($realtime - released > 12.0 * 2.0 * core_period)
+      fail($sformatf("first write of PF_LIMIT after the ctl reset took %0.1f ns", $realtime - released));
+    csr_expect(REG_PF_LIMIT, 32'd3, "PF_LIMIT written in the first ctl cycle after a ctl reset");
+    aggressive_prefetching();
+    prefetch_peak = prefetch_count;
+    #(1000.0);
+    $display("limit: at most %0d prefetch ids outstanding with PF_LIMIT 3 written after the ctl reset",
+             prefetch_peak);
+    if (prefetch_peak != 3)
+      fail($sformatf("at most %0d prefetch ids outstanding with PF_LIMIT 3 written after a ctl reset", prefetch_peak));
+    traffic = TRAFFIC_OFF;
+    rsp_ready_pct = 100;
+    drain(5000.0);
+    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops);
+    if (drops != 0)
+      fail($sformatf("RETURN_DROPS is %0d after ctl resets in mid-traffic", drops));
+  endtask
+
   task automatic test_csr();
     logic [31:0] value;
     logic [1:0] response;
     longint values[COUNTERS];
     logic [11:0] read_only[$];
     logic [11:0] unmapped[$];
-    logic [11:0] settings[6];
-    logic [31:0] masks[6];
-    logic [31:0] defaults[6];
+    logic [11:0] settings[7];
+    logic [31:0] masks[7];
+    logic [31:0] defaults[7];
     longint unsigned line;
     logic [31:0] drops_before;
     logic [31:0] drops_after;
@@ -2171,9 +2435,9 @@ module pfc_tb;
     int stale[$];
 
     axi_wait_pct = 50;
-    settings = '{REG_CTRL, REG_DEGREE, REG_WINDOW, REG_EXPLORE, REG_SPP_SAMPLE, REG_SEED};
-    masks = '{32'hF, 32'h3F, 32'h1FFF, 32'h3F, 32'hF, 32'hFFFF};
-    defaults = '{32'hF, 32'd16, 32'd512, 32'd8, 32'd8, 32'hACE1};
+    settings = '{REG_CTRL, REG_DEGREE, REG_WINDOW, REG_EXPLORE, REG_SPP_SAMPLE, REG_SEED, REG_PF_LIMIT};
+    masks = '{32'hF, 32'h3F, 32'h1FFF, 32'h3F, 32'hF, 32'hFFFF, 32'h1F};
+    defaults = '{32'hF, 32'd16, 32'd512, 32'd8, 32'd8, 32'hACE1, 32'd24};
 
     // RESET VALUES
     csr_expect(REG_ID, ID_VALUE, "ID");
@@ -2214,6 +2478,13 @@ module pfc_tb;
     csr_expect(REG_WINDOW, 32'h0000_1F40, "WINDOW after a write of byte 1");
     csr_access_write(REG_WINDOW, 32'hFFFF_FFFF, 4'b1100, 0, response);
     csr_expect(REG_WINDOW, 32'h0000_1F40, "WINDOW after a write of its reserved bytes");
+    csr_write(REG_PF_LIMIT, 32'd9);
+    csr_access_write(REG_PF_LIMIT, 32'hFFFF_FF03, 4'b1110, 0, response);
+    if (response !== RESP_OKAY)
+      fail($sformatf("write of PF_LIMIT without byte 0 answered %b", response));
+    csr_expect(REG_PF_LIMIT, 32'd9, "PF_LIMIT after a write without byte 0");
+    csr_access_write(REG_PF_LIMIT, 32'hFFFF_FFE3, 4'b0001, 0, response);
+    csr_expect(REG_PF_LIMIT, 32'd3, "PF_LIMIT after a write of byte 0");
 
     // OVERLAPPED WRITES
     csr_write_overlapped(REG_EXPLORE, 32'd3, REG_SPP_SAMPLE, 32'd5);
@@ -2240,7 +2511,7 @@ module pfc_tb;
 
     // ERRORS
     read_only = '{REG_ID, REG_STATUS, REG_BASELINE, REG_WINDOWS, REG_COUNTERS, REG_COUNTERS + 12'h34};
-    unmapped = '{12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h078, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h078, 12'h100, 12'h800, 12'hFFC};
     foreach (read_only[index]) begin
       csr_access_read(read_only[index], value, response);
       csr_access_write(read_only[index], 32'hFFFF_FFFF, 4'hF, 0, response);
@@ -2248,6 +2519,9 @@ module pfc_tb;
         fail($sformatf("write to read-only register %h answered %b", read_only[index], response));
     end
     csr_expect(REG_ID, ID_VALUE, "ID after a write");
+    csr_access_read(REG_PF_LIMIT, value, response);
+    if (response !== RESP_OKAY || value !== 32'd24)
+      fail($sformatf("read of 0x01C (PF_LIMIT) gave %h with response %b", value, response));
     csr_expect(REG_WINDOWS, 32'd0, "WINDOWS after a write");
     csr_expect(REG_COUNTERS, 32'd0, "DEMAND_READS after a write");
     foreach (unmapped[index]) begin
@@ -3485,8 +3759,37 @@ module pfc_tb;
     repeat (8) @(posedge ctl_clk_o);
   endtask
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "allmiss": test_allmiss();
+      "sameline": test_sameline();
+      "fill": test_fill();
+      "rst_core": test_rst_core();
+      "rst_lnk": test_rst_lnk();
+      "rst_ctl": test_rst_ctl();
+      "csr": test_csr();
+      "limit": test_limit();
+      "tuner": test_tuner();
+      "spp": begin
+        test_spp();
+        restart_slice();
+        test_prefetch();
+        restart_slice();
+        test_best_offset();
+      end
+      "prefetch": test_prefetch();
+      "bop": test_best_offset();
+      "random": test_random_traffic();
+      "testmode": test_testmode();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin : main
+    string tests[$];
+    string part;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -3513,29 +3816,22 @@ module pfc_tb;
     armed = 1'b1;
     wait_core(4);
 
-    case (test_name)
-      "workload": test_workload();
-      "allmiss": test_allmiss();
-      "sameline": test_sameline();
-      "fill": test_fill();
-      "rst_core": test_rst_core();
-      "rst_lnk": test_rst_lnk();
-      "rst_ctl": test_rst_ctl();
-      "csr": test_csr();
-      "tuner": test_tuner();
-      "spp": begin
-        test_spp();
-        restart_slice();
-        test_prefetch();
-        restart_slice();
-        test_best_offset();
+    // A run may name several tests, separated by commas, each after a core and ctl reset but the first.
+    part = "";
+    foreach (test_name[index]) begin
+      if (test_name[index] == ",") begin
+        tests.push_back(part);
+        part = "";
+      end else begin
+        part = {part, string'(test_name[index])};
       end
-      "prefetch": test_prefetch();
-      "bop": test_best_offset();
-      "random": test_random_traffic();
-      "testmode": test_testmode();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    end
+    tests.push_back(part);
+    foreach (tests[index]) begin
+      if (index > 0)
+        restart_slice();
+      run_test(tests[index]);
+    end
 
     if (host_reads.size() > 0)
       fail($sformatf("%0d reads were never answered", host_reads.size()));
diff --git a/tb/pfc_tb_common.svh b/tb/pfc_tb_common.svh
index e8096e5..8a04771 100644
--- a/tb/pfc_tb_common.svh
+++ b/tb/pfc_tb_common.svh
@@ -16,11 +16,12 @@ localparam logic [11:0] REG_WINDOW = 12'h00C;
 localparam logic [11:0] REG_EXPLORE = 12'h010;
 localparam logic [11:0] REG_SPP_SAMPLE = 12'h014;
 localparam logic [11:0] REG_SEED = 12'h018;
+localparam logic [11:0] REG_PF_LIMIT = 12'h01C;
 localparam logic [11:0] REG_STATUS = 12'h020;
 localparam logic [11:0] REG_BASELINE = 12'h024;
 localparam logic [11:0] REG_WINDOWS = 12'h028;
 localparam logic [11:0] REG_COUNTERS = 12'h040;
-localparam logic [31:0] ID_VALUE = 32'h5046_4301;
+localparam logic [31:0] ID_VALUE = 32'h5046_4302;
 
 // PORTS
 logic core_clk = 1'b0;
diff --git a/tests/units/pfc_csr_tb.sv b/tests/units/pfc_csr_tb.sv
index 396eb1a..2c93779 100644
--- a/tests/units/pfc_csr_tb.sv
+++ b/tests/units/pfc_csr_tb.sv
@@ -44,6 +44,7 @@ module pfc_csr_tb;
   logic [5:0] cfg_explore;
   logic [3:0] cfg_spp_sample;
   logic [15:0] cfg_seed;
+  logic [4:0] cfg_pf_limit;
 
   pfc_csr dut (.*);
 
@@ -177,13 +178,16 @@ module pfc_csr_tb;
   endtask
 
   task automatic check_defaults();
-    expect_read(12'h000, 32'h5046_4301, 2'b00);
+    expect_read(12'h000, 32'h5046_4302, 2'b00);
     expect_read(12'h004, 32'hF, 2'b00);
     expect_read(12'h008, 32'd16, 2'b00);
     expect_read(12'h00C, 32'd512, 2'b00);
     expect_read(12'h010, 32'd8, 2'b00);
     expect_read(12'h014, 32'd8, 2'b00);
     expect_read(12'h018, 32'hACE1, 2'b00);
+    expect_read(12'h01C, 32'd24, 2'b00);
+    if (cfg_pf_limit !== 5'd24)
+      fail("cfg_pf_limit after reset");
     for (int index = 0; index < EV_N; index++)
       expect_read(12'h040 + 12'(4 * index), 32'd0, 2'b00);
   endtask
@@ -212,7 +216,7 @@ module pfc_csr_tb;
     int guard;
     logic [1:0] resp;
     logic [11:0] addrs[6] = '{12'h008, 12'h000, 12'h010, 12'h01C, 12'h014, 12'h008};
-    logic [1:0] resps[6] = '{2'b00, 2'b10, 2'b00, 2'b10, 2'b00, 2'b00};
+    logic [1:0] resps[6] = '{2'b00, 2'b10, 2'b00, 2'b00, 2'b00, 2'b00};
     logic [31:0] datas[6] = '{32'd5, 32'd1, 32'd9, 32'd3, 32'd4, 32'd40};
     int aw_index, w_index;
     aw_index = 0;
@@ -258,6 +262,7 @@ module pfc_csr_tb;
     expect_read(12'h008, 32'd40, 2'b00);
     expect_read(12'h010, 32'd9, 2'b00);
     expect_read(12'h014, 32'd4, 2'b00);
+    expect_read(12'h01C, 32'd3, 2'b00);
     $display("back-to-back: 6 writes, %0d ctl cycles", guard);
   endtask
 
@@ -297,12 +302,16 @@ module pfc_csr_tb;
     expect_write(12'h014, 32'hFF, 4'hF, 2'b00);
     expect_read(12'h014, 32'hF, 2'b00);
     expect_write(12'h000, 32'h0, 4'hF, 2'b10);
-    expect_read(12'h000, 32'h5046_4301, 2'b00);
+    expect_read(12'h000, 32'h5046_4302, 2'b00);
     expect_write(12'h040, 32'h7, 4'hF, 2'b10);
     expect_write(12'h020, 32'h7, 4'hF, 2'b10);
-    expect_write(12'h01C, 32'h7, 4'hF, 2'b10);
+    expect_write(12'h01C, 32'hFFFF_FFE7, 4'hF, 2'b00);
     expect_write(12'hFFC, 32'h7, 4'hF, 2'b10);
-    expect_read(12'h01C, 32'h0, 2'b10);
+    expect_read(12'h01C, 32'h7, 2'b00);
+    if (cfg_pf_limit !== 5'd7)
+      fail("cfg_pf_limit");
+    expect_write(12'h01C, 32'h1F, 4'hE, 2'b00);
+    expect_read(12'h01C, 32'h7, 2'b00);
     expect_read(12'h02C, 32'h0, 2'b10);
     expect_read(12'h078, 32'h0, 2'b10);
     expect_read(12'h07C, 32'h0, 2'b10);
@@ -347,12 +356,14 @@ module pfc_csr_tb;
 
     // CORE RESET ALONE
     expect_write(12'h004, 32'h6, 4'hF, 2'b00);
+    expect_write(12'h01C, 32'h5, 4'hF, 2'b00);
     core_rst_n = 0;
     #40000;
     if (ctl_reset !== 0)
       fail("ctl_reset during a core reset");
     core_rst_n = 1;
     expect_read(12'h004, 32'h6, 2'b00);
+    expect_read(12'h01C, 32'h5, 2'b00);
     check_counters("after core reset");
 
     // CTL RESET ALONE IN MID TRAFFIC
