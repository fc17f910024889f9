--- a/tb/cep_tb.sv
+++ b/tb/cep_tb.sv
@@ -3189,6 +3189,86 @@
              cases, START_DELAY_LAST, zeros, cases * 2 * N_BANKS);
   endtask
 
+  // An event of quadrant q whose position lies in bin (x, y) of the window's
+  // grid, outside the window, so that it is dropped.
+  function automatic bit dropped_event(int q, int x, int y, output stim_t s);
+    int gx;
+    int gy;
+    int low_x;
+    int low_y;
+    int start;
+    int a;
+    logic [31:0] entry;
+    s.gap = 0;
+    gx = 64 * (x + ox) - QUADRANT_SPAN * (q % 2);
+    gy = 64 * (y + oy) - QUADRANT_SPAN * (q / 2);
+    start = int'($urandom % 512);
+    for (int k = 0; k < 512; k++) begin
+      a = (start + k) % 512;
+      if (!map_known[q][a])
+        continue;
+      entry = map_now[q][a];
+      low_x = gx - int'($signed(entry[15:0]));
+      low_y = gy - int'($signed(entry[31:16]));
+      if (low_x < 0 || low_y < 0)
+        continue;
+      s.col = (low_x + 255) / 256;
+      s.row = (low_y + 255) / 256;
+      if (256 * s.col > low_x + 63 || 256 * s.row > low_y + 63 || s.col > 2047 || s.row > 2047)
+        continue;
+      s.patch = spot(a / 16, a % 16);
+      if (outcome_now(q, s) != OUT_DROPPED)
+        bench_error($sformatf("event of quadrant %0d on bin (%0d, %0d) is not dropped", q, x, y));
+      return 1;
+    end
+    return 0;
+  endfunction
+
+  // Every quadrant sends positions on one bank, and the bank takes one a
+  // cycle, so each quadrant's queue in it fills and its credits run out.
+  // After each of them the quadrant sends a position HEIGHT rows above or
+  // below it, outside the window. Every such position is dropped and counted
+  // once, also one that follows a launch that took the last credit.
+  localparam int FULL_QUEUE_BANK = 6;
+  localparam int FULL_QUEUE_PAIRS = 1000;
+
+  task automatic test_drop_full_queue();
+    stim_t s;
+    stim_t d;
+    int o;
+    int shift;
+    int dropped_sent;
+    longint from;
+    bring_up(0);
+    dropped_sent = 0;
+    from = cycle;
+    for (int q = 0; q < 4; q++)
+      for (int k = 0; k < FULL_QUEUE_PAIRS; k++) begin
+        int attempt;
+        attempt = 0;
+        while (1) begin
+          if (!random_event(q, FULL_QUEUE_BANK, 0, s))
+            bench_error($sformatf("no event of quadrant %0d on bank %0d", q, FULL_QUEUE_BANK));
+          o = outcome_now(q, s);
+          // the upper quadrants go up, the lower ones down
+          shift = q / 2 == 0 ? -HEIGHT : HEIGHT;
+          if (dropped_event(q, o % WIDTH, o / WIDTH + shift, d))
+            break;
+          attempt++;
+          if (attempt > 100)
+            bench_error($sformatf("quadrant %0d cannot reach the bins beside bank %0d", q, FULL_QUEUE_BANK));
+        end
+        feed[q].push_back(s);
+        feed[q].push_back(d);
+        dropped_sent++;
+      end
+    wait_feeds();
+    $display("positions on a full queue: %0d on bank %0d and %0d outside the window sent in %0d cycles",
+             4 * FULL_QUEUE_PAIRS, FULL_QUEUE_BANK, dropped_sent, cycle - from);
+    cycles(DRAIN + 8);
+    check_readout();
+  endtask
+
   // patches swept across the central pixel, ring samples included
   function automatic logic [249:0] swept_patch(int k);
     /*verilator no_inline_task*/
@@ -3468,6 +3548,7 @@
         "mbist_readout_pause": test_mbist_readout_pause();
         "mbist_reset_streams": test_mbist_reset_streams();
         "mbist_frame_start": test_mbist_frame_start();
+        "drop_full_queue": test_drop_full_queue();
         "subpixel": test_subpixel();
         default: bench_error($sformatf("unknown test %s", names[i]));
       endcase
