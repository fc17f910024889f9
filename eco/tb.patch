diff --git a/tb/cep_tb.sv b/tb/cep_tb.sv
index 7c8b804..58a480e 100644
--- a/tb/cep_tb.sv
+++ b/tb/cep_tb.sv
@@ -27,6 +27,10 @@ module cep_tb;
   // bound for the readout side to come back
   localparam int RO_SETTLE = 12;
 
+  // words that the core side can have written beyond the last word taken from
+  // ro_data: the 16 FIFO entries and the registers on either side, with margin
+  localparam int READOUT_AHEAD = 32;
+
   // clk cycles that a host word may wait when no READOUT or CLEAR runs
   localparam int HOST_STALL = 16;
 
@@ -83,6 +87,8 @@ module cep_tb;
     longint taken_hi;
     longint counted_seen;
     int errors;
+    bit map_error_lo;
+    bit map_error_hi;
     int index;
     bit shown;
     bit aborting;
@@ -224,6 +230,13 @@ module cep_tb;
   int oy;
   int errors;
 
+  // map error flag, as a range where a readout reset leaves it open
+  bit map_error_lo;
+  bit map_error_hi;
+  bit map_error_held_lo;
+  bit map_error_held_hi;
+  bit trailer_pending;
+
   int lo [BINS];
   int hi [BINS];
   longint counted_lo;
@@ -545,6 +558,8 @@ module cep_tb;
     f.taken_hi = taken_hi;
     f.counted_seen = 0;
     f.errors = errors;
+    f.map_error_lo = map_error_lo;
+    f.map_error_hi = map_error_hi;
     f.index = 0;
     f.shown = 0;
     f.aborting = 0;
@@ -557,6 +572,13 @@ module cep_tb;
     foreach (pending[i])
       widen_frame(f, pending[i]);
     frames.push_back(f);
+
+    // T2 takes the flag and clears it, unless a readout reset abandons the READOUT first
+    map_error_held_lo = map_error_lo;
+    map_error_held_hi = map_error_hi;
+    map_error_lo = 0;
+    map_error_hi = 0;
+    trailer_pending = 1;
   endfunction
 
   function automatic void count_error();
@@ -564,7 +586,15 @@ module cep_tb;
       errors++;
   endfunction
 
+  function automatic void count_map_error();
+    count_error();
+    map_error_lo = 1;
+    map_error_hi = 1;
+  endfunction
+
   function automatic void model_host_word(logic [31:0] data, bit last);
+    // a word moves only after a READOUT has ended, so its T2 has been loaded
+    trailer_pending = 0;
     case (host_state)
       0: begin
         // the previous packet has ended, so no later event belongs to its frame
@@ -576,7 +606,7 @@ module cep_tb;
             map_address_next = int'(data[24:16]);
             map_left = int'(data[8:0]) + 1;
             if (last)
-              count_error();
+              count_map_error();
             else
               host_state = 1;
           end
@@ -621,12 +651,12 @@ module cep_tb;
         map_left--;
         if (map_left == 0) begin
           if (!last) begin
-            count_error();
+            count_map_error();
             host_state = 2;
           end else
             host_state = 0;
         end else if (last) begin
-          count_error();
+          count_map_error();
           host_state = 0;
         end
       end
@@ -645,6 +675,9 @@ module cep_tb;
     pending.delete();
     clear_counters();
     errors = 0;
+    map_error_lo = 0;
+    map_error_hi = 0;
+    trailer_pending = 0;
     histogram_exact = 0;
     run = 0;
     mode_prev = mode3x3;
@@ -867,10 +900,15 @@ module cep_tb;
                          f.taken_lo, f.taken_hi));
       end
       default: begin
+        logic [31:0] expected;
         if (last !== 1'b1)
           fail("T2 without ro_last");
-        if (data !== {16'h0, 16'(f.errors)})
-          fail($sformatf("T2: expected %08h, seen %08h", {16'h0, 16'(f.errors)}, data));
+        trailer_pending = 0;
+        expected = {1'b0, f.map_error_lo, 14'h0, 16'(f.errors)};
+        if (f.map_error_hi && data[30] === 1'b1)
+          expected[30] = 1'b1;
+        if (data !== expected)
+          fail($sformatf("T2: expected %08h, seen %08h", expected, data));
       end
     endcase
     f.index++;
@@ -941,6 +979,17 @@ module cep_tb;
     repeat (n) @(posedge clk);
   endtask
 
+  function automatic void split_tests(string list, ref string names [$]);
+    /*verilator no_inline_task*/
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   function automatic logic [249:0] put(logic [249:0] patch, int r, int c, int value);
     /*verilator no_inline_task*/
     logic [249:0] result;
@@ -1289,6 +1338,20 @@ module cep_tb;
     end
   endfunction
 
+  // The readout side resets at once and cuts the frame. A READOUT that it
+  // abandons before T2 leaves the flag set, and the port shows that T2 cannot
+  // have been loaded while the frame is more than READOUT_AHEAD words from it.
+  function automatic void readout_reset_seen();
+    ro_down = 1;
+    if (trailer_pending) begin
+      map_error_hi = map_error_held_hi;
+      if (frames.size() > 0 && frames[$].index + READOUT_AHEAD < DATA_WORDS + 2)
+        map_error_lo = map_error_held_lo;
+      trailer_pending = 0;
+    end
+    frames.delete();
+  endfunction
+
   task automatic ready_after_core_reset();
     for (int edges = 1; edges <= READY_EDGES; edges++) begin
       @(posedge clk);
@@ -1320,6 +1383,15 @@ module cep_tb;
     cycles(RO_SETTLE);
   endtask
 
+  // a later test of the same run starts from both resets, as the first one does
+  task automatic restart();
+    @(negedge clk);
+    ro_policy = 0;
+    rst_n = 0;
+    ro_rst_n = 0;
+    core_reset_seen();
+  endtask
+
   task automatic bring_up(int variant);
     release_resets();
     for (int q = 0; q < 4; q++)
@@ -1908,8 +1980,7 @@ module cep_tb;
     @(posedge ro_clk);
     #(ro_period * 0.37);
     ro_rst_n = 0;
-    ro_down = 1;
-    frames.delete();
+    readout_reset_seen();
 
     // a readout sent meanwhile gives no frame
     cycles(20);
@@ -1945,7 +2016,7 @@ module cep_tb;
     cycles(200);
     @(negedge ro_clk);
     ro_rst_n = 0;
-    ro_down = 1;
+    readout_reset_seen();
     repeat (3) @(posedge ro_clk);
     ro_rst_n = 1;
     cycles(RO_SETTLE);
@@ -1967,8 +2038,7 @@ module cep_tb;
     cycles(200);
     @(negedge ro_clk);
     ro_rst_n = 0;
-    ro_down = 1;
-    frames.delete();
+    readout_reset_seen();
     repeat (3) @(posedge ro_clk);
     ro_rst_n = 1;
     ro_policy = 0;
@@ -2317,6 +2387,181 @@ module cep_tb;
     wait_frames(40000);
   endtask
 
+  function automatic void expect_map_error(bit flag, int count);
+    if (map_error_lo != flag || map_error_hi != flag || errors != count)
+      bench_error($sformatf("model holds map error %0d to %0d and %0d packet errors, the case needs %0d and %0d",
+                            map_error_lo, map_error_hi, errors, flag, count));
+  endfunction
+
+  task automatic map_error_readout(string what, bit flag, int count);
+    expect_map_error(flag, count);
+    $display("map error case: %s, T2 %08h expected", what, {1'b0, flag, 14'h0, 16'(count)});
+    check_readout();
+  endtask
+
+  task automatic map_error_memory_test();
+    @(negedge clk);
+    mbist_mode = 1;
+    cycles(4);
+    run_mbist(1, 0);
+    forget_maps();
+    for (int b = 0; b < BINS; b++) begin
+      lo[b] = 0;
+      hi[b] = SATURATED;
+    end
+    @(negedge clk);
+    mbist_mode = 0;
+    cycles(8);
+  endtask
+
+  task automatic test_map_error();
+    int waited;
+    bring_up(0);
+
+    // core reset after 10 of 40 entries of a MAP packet, while events flow
+    host_push(map_header(2, 0, 1), 1);
+    host_wait();
+    expect_map_error(1, 1);
+    for (int q = 0; q < 4; q++)
+      push_random(q, 1500, 20, 1);
+    cycles(300);
+    host_push(map_header(2, 100, 40), 0);
+    for (int a = 100; a < 110; a++)
+      host_push(linear_entry(a), 0);
+    host_push(linear_entry(110), 0, 50);
+    while (host_feed.size() > 1 || host_valid)
+      @(posedge clk);
+    @(negedge clk);
+    #(clk_period / 3.0);
+    rst_n = 0;
+    core_reset_seen();
+    host_feed.delete();
+    host_gap = 0;
+    cycles(5);
+    @(negedge clk);
+    #(clk_period / 5.0);
+    rst_n = 1;
+    ready_after_core_reset();
+    for (int q = 0; q < 4; q++)
+      feed[q].delete();
+    drain();
+    set_window(CENTRE_OX, CENTRE_OY);
+    set_run(1);
+    map_error_readout("core reset in a MAP packet while events flow", 0, 0);
+
+    // entries stop 412 short of the count, then the usual start of a run
+    host_push(map_header(0, 0, 512), 0);
+    for (int a = 0; a < 100; a++)
+      host_push(linear_entry(a), a == 99);
+    host_push(header(OP_START, 28'h0), 1);
+    host_push(header(OP_CLEAR, 28'h0), 1);
+    host_push(header(OP_WINDOW, {14'(CENTRE_OY), 14'(CENTRE_OX)}), 1);
+    host_push(header(OP_START, 28'h1), 1);
+    host_wait();
+    map_error_readout("MAP packet 412 entries short, then START 0, CLEAR, WINDOW and START 1", 1, 0);
+
+    // more words than the count, then two frames in a row
+    host_push(map_header(3, 60, 2), 0);
+    host_push(linear_entry(60), 0);
+    host_push(linear_entry(61), 0);
+    host_push(header(OP_READOUT, 28'h0), 1);
+    host_wait();
+    expect_map_error(1, 1);
+    $display("map error case: MAP packet one word over its count, then two frames, T2 40000001 and 00000001 expected");
+    host_push(header(OP_READOUT, 28'h0), 1);
+    host_push(header(OP_READOUT, 28'h0), 1);
+    host_wait();
+    wait_frames(80000);
+
+    // Core reset while a word of the frame waits, with the flag set. The
+    // aborted trailer keeps bit 30 at 0. A MAP header with host_last waits on
+    // the port over the reset and moves at the first edge with host_ready.
+    host_push(map_header(1, 200, 4), 0);
+    host_push(linear_entry(200), 0);
+    host_push(linear_entry(201), 1);
+    host_wait();
+    expect_map_error(1, 2);
+    readout();
+    wait_word(30);
+    ro_policy = 2;
+    waited = 0;
+    while (ro_valid !== 1'b1) begin
+      @(posedge ro_clk);
+      waited++;
+      if (waited > 100)
+        bench_error("no readout word shown");
+    end
+    @(negedge clk);
+    #(clk_period / 4.0);
+    rst_n = 0;
+    core_reset_seen();
+    host_push(map_header(0, 0, 1), 1);
+    #(clk_period);
+    rst_n = 1;
+    ready_after_core_reset();
+    repeat (20) @(posedge ro_clk);
+    ro_policy = 0;
+    wait_frames(2000);
+
+    // the flag then stays through errors of other kinds, a frame cut long
+    // before T2, a READOUT in readout reset and a memory test
+    host_push(header(4'h0, 28'h0), 1);
+    host_push(header(4'h9, 28'h0), 0);
+    host_push(32'h0, 1);
+    host_push(header(OP_START, 28'h1), 0);
+    host_push(header(OP_START, 28'h1), 1);
+    readout();
+    wait_word(40);
+    @(posedge ro_clk);
+    #(ro_period * 0.37);
+    ro_rst_n = 0;
+    readout_reset_seen();
+    cycles(20);
+    readout();
+    set_run(1);
+    cycles(20);
+    #(clk_period * 0.41);
+    ro_rst_n = 1;
+    cycles(RO_SETTLE);
+    ro_down = 0;
+    map_error_memory_test();
+    map_error_readout({"MAP header with host_last in the first cycle after a core reset, opcodes 0 and 9, ",
+                       "START without host_last, a frame cut at word 40, a READOUT in readout reset, a memory test"}, 1, 4);
+
+    // readout reset once the START behind the READOUT has moved, so T2 is in
+    // the FIFO: the report is lost
+    host_push(map_header(3, 0, 1), 1);
+    host_wait();
+    expect_map_error(1, 5);
+    host_push(header(OP_READOUT, 28'h0), 1);
+    host_push(header(OP_START, 28'h1), 1);
+    wait_word(DATA_WORDS - 8);
+    ro_policy = 2;
+    host_wait();
+    cycles(20);
+    @(negedge ro_clk);
+    ro_rst_n = 0;
+    readout_reset_seen();
+    repeat (3) @(posedge ro_clk);
+    ro_rst_n = 1;
+    ro_policy = 0;
+    cycles(RO_SETTLE);
+    ro_down = 0;
+
+    // nothing else sets it
+    clear();
+    host_push(header(4'h0, 28'h0), 1);
+    host_push(header(4'hc, 28'h0), 0);
+    host_push(32'h1, 0);
+    host_push(32'h2, 1);
+    host_push(header(OP_WINDOW, 28'h0), 0);
+    host_push(32'h0, 1);
+    host_wait();
+    map_error_memory_test();
+    map_error_readout("frame cut after T2 went into the FIFO, CLEAR, opcodes 0 and 12, WINDOW without host_last, a memory test",
+                      0, 3);
+  endtask
+
   // patches swept across the central pixel, ring samples included
   function automatic logic [249:0] swept_patch(int k);
     /*verilator no_inline_task*/
@@ -2478,12 +2723,12 @@ module cep_tb;
   endtask
 
   initial begin
+    string names [$];
     clk_period = 8.70;
     ro_period = 12.5;
     void'($value$plusargs("period_ns=%f", clk_period));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "peak_workload";
-    void'($urandom(test_name.len() * 7919 + 17));
 
     cycle = 0;
     failures = 0;
@@ -2550,6 +2795,11 @@ module cep_tb;
     end
     clear_counters();
     histogram_exact = 0;
+    map_error_lo = 0;
+    map_error_hi = 0;
+    map_error_held_lo = 0;
+    map_error_held_hi = 0;
+    trailer_pending = 0;
     ro_down = 0;
     host_state = 0;
     map_quadrant = 0;
@@ -2562,22 +2812,35 @@ module cep_tb;
       bench_error($sformatf("scan_in is %0d bits, %0d expected", $bits(scan_in), 16 + TOP_CHAINS));
 
     $display("test %s, clk %0.2f ns, ro_clk %0.2f ns", test_name, clk_period, ro_period);
-    case (test_name)
-      "peak_workload": test_peak_workload();
-      "uniform": test_uniform();
-      "collisions": test_collisions();
-      "one_bank": test_one_bank();
-      "map_while_running": test_map_while_running();
-      "readout_backpressure": test_readout_backpressure();
-      "back_to_back": test_back_to_back();
-      "core_reset": test_core_reset();
-      "readout_reset": test_readout_reset();
-      "mbist": test_mbist();
-      "host_errors": test_host_errors();
-      "mbist_fault": test_mbist_fault();
-      "subpixel": test_subpixel();
-      default: bench_error($sformatf("unknown test %s", test_name));
-    endcase
+
+    // tests named in a comma-separated list share one run, each from both resets
+    split_tests(test_name, names);
+    foreach (names[i]) begin
+      if (i > 0) begin
+        cycles(20);
+        if (frames.size() > 0)
+          fail($sformatf("%0d frames never arrived", frames.size()));
+        restart();
+      end
+      void'($urandom(names[i].len() * 7919 + 17));
+      case (names[i])
+        "peak_workload": test_peak_workload();
+        "uniform": test_uniform();
+        "collisions": test_collisions();
+        "one_bank": test_one_bank();
+        "map_while_running": test_map_while_running();
+        "readout_backpressure": test_readout_backpressure();
+        "back_to_back": test_back_to_back();
+        "core_reset": test_core_reset();
+        "readout_reset": test_readout_reset();
+        "mbist": test_mbist();
+        "host_errors": test_host_errors();
+        "map_error": test_map_error();
+        "mbist_fault": test_mbist_fault();
+        "subpixel": test_subpixel();
+        default: bench_error($sformatf("unknown test %s", names[i]));
+      endcase
+    end
 
     cycles(20);
     if (frames.size() > 0)
