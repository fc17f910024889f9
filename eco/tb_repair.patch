--- a/tb/cep_tb.sv
+++ b/tb/cep_tb.sv
@@ -215,6 +215,28 @@
   longint mbist_off_cycles;
   logic [4+N_BANKS-1:0] fault_bits;
 
+  // clk cycles from mbist_mode falling until the ready outputs are 1
+  localparam int MODE_EXIT_CYCLES = 8;
+
+  // memory test against a frame and the streams
+  bit pause_check;
+  logic [31:0] pause_count [DATA_WORDS];
+  int pause_index;
+  int pause_mark;
+  int pause_kept;
+  int pause_zero;
+  int pause_late;
+  real ro_edge_time [4];
+  bit ro_edge_moved [4];
+  bit stream_guard;
+  int guard_moves;
+
+  // memory test in the first cycles of a READOUT
+  localparam int START_DELAY_LAST = 24;
+  bit start_check;
+  int start_index;
+  int start_zero;
+
   // model state
   logic [31:0] map_now [4][512];
   logic [31:0] map_prev [4][512];
@@ -966,6 +988,67 @@
     end
   end
 
+  // A data word read over a memory test holds its count from before the test
+  // or the zero that March C- leaves. Every word that moves is counted here,
+  // also one that the monitor above refuses in memory test mode, so that a
+  // word late to pause does not shift the comparison.
+  always @(posedge ro_clk) begin
+    if (pause_check && checks_on && ro_rst_n && ro_valid === 1'b1 && ro_ready === 1'b1) begin
+      if (pause_index < DATA_WORDS) begin
+        int y;
+        int p;
+        y = pause_index / (8 * N_BANKS);
+        p = pause_index % (8 * N_BANKS);
+        if (ro_data !== pause_count[pause_index] && ro_data !== 32'h0)
+          fail($sformatf("data word %0d (bank %0d, word %0d) over a memory test: expected %08h or 00000000, seen %08h",
+                         pause_index, (p + y) % N_BANKS, 8 * y + p / N_BANKS, pause_count[pause_index], ro_data));
+        else if (pause_index >= pause_mark && ro_data === 32'h0)
+          pause_zero++;
+        else if (pause_index >= pause_mark)
+          pause_kept++;
+      end
+      if (mbist_mode === 1'b1)
+        pause_late++;
+      pause_index++;
+    end
+  end
+
+  // last four ro_clk edges, latest first
+  always @(posedge ro_clk) begin
+    for (int k = 3; k > 0; k--) begin
+      ro_edge_time[k] = ro_edge_time[k - 1];
+      ro_edge_moved[k] = ro_edge_moved[k - 1];
+    end
+    ro_edge_time[0] = $realtime;
+    ro_edge_moved[0] = ro_rst_n === 1'b1 && ro_valid === 1'b1 && ro_ready === 1'b1;
+  end
+
+  // no stream moves a word at an edge with mbist_mode at 1
+  always @(posedge clk) begin
+    if (stream_guard && mbist_mode === 1'b1) begin
+      for (int q = 0; q < 4; q++)
+        if (ev_valid[q] === 1'b1 && ev_ready[q] === 1'b1) begin
+          guard_moves++;
+          if (guard_moves == 1)
+            fail($sformatf("ev%0d moved an event with mbist_mode at 1", q));
+        end
+      if (host_valid === 1'b1 && host_ready === 1'b1) begin
+        guard_moves++;
+        if (guard_moves == 1)
+          fail($sformatf("host word %08h moved with mbist_mode at 1", host_data));
+      end
+    end
+  end
+
+  // the frame's first 2N data words, words 0 and 1 of every bank
+  always @(posedge ro_clk) begin
+    if (start_check && checks_on && ro_rst_n && ro_valid === 1'b1 && ro_ready === 1'b1) begin
+      if (start_index < 2 * N_BANKS && ro_data === 32'h0)
+        start_zero++;
+      start_index++;
+    end
+  end
+
   // watchdog
   initial begin
     #(8ms);
@@ -2562,6 +2645,550 @@
                       0, 3);
   endtask
 
+  // mbist_start rises, a core reset comes 100 cycles into the test, and the
+  // start stays at 1 over it
+  task automatic start_held_over_reset(real length_ns);
+    longint started;
+    longint released;
+    @(negedge clk);
+    mbist_start = 1;
+    started = cycle;
+    while (cycle < started + 100)
+      @(negedge clk);
+    #(clk_period / 4.0);
+    rst_n = 0;
+    core_reset_seen();
+    #(length_ns);
+    rst_n = 1;
+    released = cycle;
+    while (cycle < released + MBIST_CYCLES + 600) begin
+      @(posedge clk);
+      if (mbist_done !== 1'b0) begin
+        fail($sformatf("mbist_done rose %0d cycles after rst_n rose, with mbist_start held at 1 over the reset",
+                       cycle - released));
+        break;
+      end
+    end
+    $display("start held over a core reset of %0.1f ns, watched for %0d cycles after the release", length_ns,
+             cycle - released);
+
+    // no result until the start falls and rises again
+    @(negedge clk);
+    mbist_start = 0;
+    for (int i = 0; i < 4; i++) begin
+      @(posedge clk);
+      if (mbist_done !== 1'b0)
+        fail("mbist_done is 1 after mbist_start fell, with no rising start since the core reset");
+    end
+    run_mbist(0, 1);
+  endtask
+
+  task automatic test_mbist_reset_held();
+    bring_up(0);
+    set_run(0);
+    @(negedge clk);
+    mbist_mode = 1;
+    cycles(4);
+    start_held_over_reset(3.0 * clk_period);
+    start_held_over_reset(clk_period);
+
+    // a start that rises one cycle after the release runs a test
+    @(negedge clk);
+    #(clk_period / 4.0);
+    rst_n = 0;
+    core_reset_seen();
+    cycles(2);
+    @(negedge clk);
+    rst_n = 1;
+    run_mbist(0, 0);
+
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
+  // bin b counts 1 to 3, by its word i: i mod 3 in bits 15:0 and
+  // (i div 3) mod 3 in bits 31:16
+  function automatic int pattern_count(int b);
+    /*verilator no_inline_task*/
+    int i;
+    i = (b / WIDTH) * 8 * N_BANKS + (b % WIDTH) / 2;
+    return 1 + (b % 2 ? (i / 3) % 3 : i % 3);
+  endfunction
+
+  // Every bin is hit by the quadrant that covers it, or by another one near
+  // the quadrant edges. Each quadrant starts a quarter of its list further
+  // on, so the four streams do not meet on one bank.
+  function automatic void push_pattern();
+    stim_t s;
+    stim_t list [4][$];
+    int hits [4][$];
+    int x;
+    int y;
+    int q;
+    int n;
+    bit found;
+    for (int b = 0; b < BINS; b++) begin
+      x = b % WIDTH;
+      y = b / WIDTH;
+      q = (x >= WIDTH / 2 ? 1 : 0) + (y >= HEIGHT / 2 ? 2 : 0);
+      found = 0;
+      for (int k = 0; k < 4 && !found; k++)
+        if (aimed_event(q ^ k, x, y, s)) begin
+          found = 1;
+          list[q ^ k].push_back(s);
+          hits[q ^ k].push_back(pattern_count(b));
+        end
+      if (!found)
+        bench_error($sformatf("no quadrant reaches bin (%0d, %0d)", x, y));
+    end
+    for (int k = 0; k < 4; k++) begin
+      n = list[k].size();
+      for (int j = 0; j < n; j++)
+        repeat (hits[k][(j + k * n / 4) % n])
+          feed[k].push_back(list[k][(j + k * n / 4) % n]);
+    end
+  endfunction
+
+  // Whether mbist_mode may rise at this falling clk edge. The readout side
+  // stops at the third ro_clk edge after the clk edge that samples the mode,
+  // and the bench's check of ro_valid allows that only before the fifth clk
+  // edge. A bank read is in flight at the mode edge when a readout word moved
+  // three to four clk cycles before it, because the FIFO's writer then reads
+  // the bank for the entry that the word freed.
+  function automatic bit pause_edge_fits(real margin_ns);
+    real sample;
+    real first;
+    bit in_flight;
+    sample = $realtime + clk_period / 2.0;
+    first = ro_edge_time[0] + ro_period;
+    while (first <= sample)
+      first += ro_period;
+    in_flight = 0;
+    for (int k = 0; k < 4; k++)
+      if (ro_edge_moved[k] && ro_edge_time[k] > sample - 4.0 * clk_period + margin_ns
+          && ro_edge_time[k] <= sample - 3.0 * clk_period - margin_ns)
+        in_flight = 1;
+    return in_flight && first + 2.0 * ro_period < sample + 4.0 * clk_period - margin_ns;
+  endfunction
+
+  // A frame with a count in every bin is read until the given words have
+  // moved, then mbist_mode and mbist_start rise at one edge or a cycle apart.
+  task automatic readout_over_test(int moved, bit same_edge, int ready_percent);
+    logic [31:0] entries [$];
+    string timing;
+    longint started;
+    longint done_cycles;
+    real phase;
+    int waited;
+    int b;
+
+    // four runs of 16 entries a map, whose offsets lie 64 apart in x and in y,
+    // reach every bin after a test
+    if (known_list[0].size() == 0) begin
+      for (int q = 0; q < 4; q++)
+        for (int bx = 0; bx < 32; bx += 8) begin
+          entries.delete();
+          for (int by = 0; by < 16; by++)
+            entries.push_back(linear_entry(16 * bx + by));
+          push_map(q, 16 * bx, entries);
+        end
+      host_wait();
+    end
+    clear();
+    set_window(CENTRE_OX, CENTRE_OY);
+    set_run(1);
+    push_pattern();
+    drain();
+    for (int i = 0; i < DATA_WORDS; i++) begin
+      b = (i / (8 * N_BANKS)) * WIDTH + 2 * (i % (8 * N_BANKS));
+      if (lo[b] != hi[b] || lo[b + 1] != hi[b + 1] || lo[b] != pattern_count(b) || lo[b + 1] != pattern_count(b + 1))
+        bench_error($sformatf("model holds word %0d at %0d to %0d and %0d to %0d, not the pattern", i, lo[b], hi[b],
+                              lo[b + 1], hi[b + 1]));
+      pause_count[i] = {16'(lo[b + 1]), 16'(lo[b])};
+    end
+
+    ro_ready_percent = ready_percent;
+    ro_policy = ready_percent < 100 ? 1 : 0;
+    pause_index = 0;
+    pause_mark = DATA_WORDS;
+    pause_kept = 0;
+    pause_zero = 0;
+    pause_late = 0;
+    pause_check = 1;
+    readout();
+    wait_word(moved);
+    waited = 0;
+    do begin
+      @(negedge clk);
+      waited++;
+    end while (!pause_edge_fits(0.5) && waited < 1000);
+    if (waited >= 1000)
+      fail($sformatf("no clk edge within 1000 cycles of word %0d suits a memory test over the frame", moved));
+    phase = ro_edge_time[0] + ro_period - $realtime - clk_period / 2.0;
+    while (phase <= 0.0)
+      phase += ro_period;
+
+    // ro_ready is held at 1 in memory test mode, because the bench's check of
+    // ro_valid there gives the word on the outputs only four cycles to move
+    mbist_mode = 1;
+    ro_policy = 0;
+    pause_mark = pause_index;
+    for (int k = 0; k < BINS; k++)
+      frames[0].lo[k] = 0;
+    frames[0].sum_exact = 0;
+    if (!same_edge)
+      @(negedge clk);
+    mbist_start = 1;
+    started = cycle;
+
+    waited = 0;
+    while (mbist_done !== 1'b1) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 12000) begin
+        fail("mbist_done never rose over a paused frame");
+        break;
+      end
+    end
+    done_cycles = cycle - started;
+    if (mbist_done === 1'b1 && done_cycles < MARCH_CYCLES)
+      fail($sformatf("mbist_done rose %0d cycles after the start, before March C- could end", done_cycles));
+    if (mbist_done === 1'b1 && done_cycles > MBIST_CYCLES)
+      fail($sformatf("mbist_done rose %0d cycles after the start, %0d expected", done_cycles, MBIST_CYCLES));
+    for (int i = 0; i < 4; i++) begin
+      @(posedge clk);
+      if (mbist_done !== 1'b1 || mbist_fail !== '0)
+        fail($sformatf("mbist_done %b, mbist_fail %b after a test over a paused frame", mbist_done, mbist_fail));
+    end
+
+    // start falls, then the mode, and the frame goes on
+    @(negedge clk);
+    mbist_start = 0;
+    cycles(4);
+    @(negedge clk);
+    mbist_mode = 0;
+    ro_policy = ready_percent < 100 ? 1 : 0;
+    forget_maps();
+    for (int k = 0; k < BINS; k++) begin
+      lo[k] = 0;
+      hi[k] = SATURATED;
+    end
+    histogram_exact = 0;
+    wait_frames(20000);
+    pause_check = 0;
+    ro_policy = 0;
+    if (pause_index != DATA_WORDS + 3)
+      fail($sformatf("frame over a memory test gave %0d words, %0d expected", pause_index, DATA_WORDS + 3));
+    if (pause_late > 4)
+      fail($sformatf("%0d readout words moved with mbist_mode at 1, the one on the outputs and three behind it expected",
+                     pause_late));
+    if (same_edge)
+      timing = "at one edge";
+    else
+      timing = "a cycle apart";
+    $display("memory test over a frame, mode and start %s, ro_ready in %0d%% of cycles: from word %0d, first ro_clk edge %0.2f ns after the mode's first clk edge, %0d words moved in memory test mode, mbist_done after %0d cycles, then %0d words with their count and %0d zero",
+             timing, ready_percent, pause_mark, phase, pause_late, done_cycles, pause_kept, pause_zero);
+  endtask
+
+  task automatic test_mbist_readout_pause();
+    bring_up(0);
+    readout_over_test(600, 1, 100);
+    readout_over_test(650, 0, 100);
+    readout_over_test(720, 1, 60);
+    readout_over_test(750, 0, 60);
+  endtask
+
+  // An event on every ev<q> port and a WINDOW header wait over a core reset
+  // in memory test mode. In the second form the mode rises while rst_n is
+  // low, and the words reach the ports at the falling clk edge inside it.
+  task automatic streams_over_reset(bit raise_in_reset, real length_ns);
+    string timing;
+    longint ev_before [4];
+    longint host_before;
+    int waited;
+    bit moved;
+    guard_moves = 0;
+
+    // run is 0 after the first reset, so the events are stray ones, all dropped
+    for (int q = 0; q < 4; q++) begin
+      pause[q] = 1;
+      push_stray(q, 3);
+    end
+
+    if (!raise_in_reset) begin
+      @(negedge clk);
+      mbist_mode = 1;
+      cycles(4);
+      for (int q = 0; q < 4; q++)
+        pause[q] = 0;
+      host_push(header(OP_WINDOW, {14'(CENTRE_OY), 14'(CENTRE_OX)}), 1);
+      host_push(header(OP_WINDOW, {14'(CENTRE_OY), 14'(CENTRE_OX)}), 1);
+      cycles(8);
+      @(negedge clk);
+      #(clk_period / 4.0);
+      rst_n = 0;
+      core_reset_seen();
+      #(length_ns);
+      rst_n = 1;
+    end else begin
+      @(posedge clk);
+      #(clk_period / 2.0 - 1.0);
+      rst_n = 0;
+      core_reset_seen();
+      for (int q = 0; q < 4; q++)
+        pause[q] = 0;
+      host_push(header(OP_WINDOW, {14'(CENTRE_OY), 14'(CENTRE_OX)}), 1);
+      host_push(header(OP_WINDOW, {14'(CENTRE_OY), 14'(CENTRE_OX)}), 1);
+      #(0.5);
+      mbist_mode = 1;
+      #(length_ns - 0.5);
+      rst_n = 1;
+    end
+    cycles(40);
+
+    // every stream takes a word once the mode falls
+    @(negedge clk);
+    mbist_mode = 0;
+    for (int q = 0; q < 4; q++)
+      ev_before[q] = ev_accepted[q];
+    host_before = host_accepted;
+    waited = 0;
+    moved = 0;
+    while (!moved && waited < MODE_EXIT_CYCLES) begin
+      @(negedge clk);
+      waited++;
+      moved = host_accepted > host_before;
+      for (int q = 0; q < 4; q++)
+        if (ev_accepted[q] == ev_before[q])
+          moved = 0;
+    end
+    if (!moved)
+      fail($sformatf("streams still held %0d cycles after mbist_mode fell: ev words %0d %0d %0d %0d, host words %0d",
+                     MODE_EXIT_CYCLES, ev_accepted[0] - ev_before[0], ev_accepted[1] - ev_before[1],
+                     ev_accepted[2] - ev_before[2], ev_accepted[3] - ev_before[3], host_accepted - host_before));
+    wait_feeds();
+    host_wait();
+    if (raise_in_reset)
+      timing = "in the reset";
+    else
+      timing = "before it";
+    $display("streams held over a core reset of %0.1f ns, mbist_mode raised %s: %0d words moved in memory test mode, first words %0d cycles after the mode fell",
+             length_ns, timing, guard_moves, waited);
+    cycles(10);
+  endtask
+
+  task automatic test_mbist_reset_streams();
+    bring_up(0);
+    stream_guard = 1;
+    streams_over_reset(0, 2.0);
+    streams_over_reset(0, 9.0);
+    streams_over_reset(0, 30.0);
+    streams_over_reset(1, 2.0);
+    streams_over_reset(1, 9.0);
+    streams_over_reset(1, 30.0);
+    stream_guard = 0;
+
+    // counting goes on as before
+    set_run(1);
+    for (int q = 0; q < 4; q++)
+      push_random(q, 300, 20, 1);
+    drain();
+    check_readout();
+  endtask
+
+  // Whether a clk edge at this time may be the first to sample mbist_mode.
+  // The readout side stops at the third ro_clk edge after it, and the bench's
+  // check of ro_valid allows that only before the fifth clk edge.
+  function automatic bit mode_edge_fits(real sample, real margin_ns);
+    real first;
+    first = ro_edge_time[0] + ro_period;
+    while (first <= sample)
+      first += ro_period;
+    return first + 2.0 * ro_period < sample + 4.0 * clk_period - margin_ns;
+  endfunction
+
+  // Counts in the first 2N data words, then a READOUT whose header moves at
+  // clk edge H. mbist_mode is first sampled at edge H + delay, and
+  // mbist_start at the same edge or the next one.
+  task automatic frame_start_case(int delay, bit same_edge);
+    logic [31:0] entries [$];
+    stim_t s;
+    string timing;
+    longint header_edge;
+    longint mode_edge;
+    longint start_edge;
+    longint done_cycles;
+    longint host_before;
+    real mode_time;
+    real phase;
+    int waited;
+    int b;
+
+    // the test leaves no map entry, so quadrant 0 gets four runs of 16,
+    // whose offsets lie 64 apart in x and 16 apart in y
+    if (known_list[0].size() == 0) begin
+      for (int bx = 0; bx < 32; bx += 8) begin
+        entries.delete();
+        for (int by = 0; by < 16; by++)
+          entries.push_back(linear_entry(16 * bx + by));
+        push_map(0, 16 * bx, entries);
+      end
+      host_wait();
+    end
+
+    // bins (x, 0) count 1 to 3, by x and the case
+    for (int x = 0; x < 4 * N_BANKS; x++) begin
+      if (!aimed_event(0, x, 0, s))
+        bench_error($sformatf("quadrant 0 cannot reach bin (%0d, 0)", x));
+      repeat (1 + (x + delay + same_edge) % 3)
+        feed[0].push_back(s);
+    end
+    drain();
+
+    // the model settles an event only DRAIN cycles after the hold of the last CLEAR
+    waited = 0;
+    while (pending.size() > 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 2 * DRAIN)
+        bench_error($sformatf("%0d events never settled in the model", pending.size()));
+    end
+    for (int i = 0; i < DATA_WORDS; i++) begin
+      b = (i / (8 * N_BANKS)) * WIDTH + 2 * (i % (8 * N_BANKS));
+      if (lo[b] != hi[b] || lo[b + 1] != hi[b + 1])
+        bench_error($sformatf("model holds word %0d at %0d to %0d and %0d to %0d", i, lo[b], hi[b], lo[b + 1],
+                              hi[b + 1]));
+      pause_count[i] = {16'(lo[b + 1]), 16'(lo[b])};
+      if (i < 2 * N_BANKS && pause_count[i] == 32'h0)
+        bench_error($sformatf("word %0d holds no count before the test", i));
+    end
+
+    ro_policy = 0;
+    pause_index = 0;
+    pause_mark = DATA_WORDS;
+    pause_kept = 0;
+    pause_zero = 0;
+    pause_late = 0;
+    pause_check = 1;
+    start_index = 0;
+    start_zero = 0;
+    start_check = 1;
+
+    // The header is pushed a quarter period after a falling edge, so the
+    // driver offers it at the next one and it moves at the edge after that.
+    waited = 0;
+    do begin
+      @(negedge clk);
+      #(clk_period / 4.0);
+      mode_time = $realtime + (1.25 + delay) * clk_period;
+      waited++;
+    end while (!mode_edge_fits(mode_time, 0.5) && waited < 100);
+    if (waited >= 100)
+      bench_error($sformatf("no clk edge suits a memory test %0d cycles into a READOUT", delay));
+    phase = ro_edge_time[0] + ro_period - mode_time;
+    while (phase <= 0.0)
+      phase += ro_period;
+    host_before = host_accepted;
+    host_push(header(OP_READOUT, 28'h0), 1);
+    header_edge = cycle + 2;
+    mode_edge = header_edge + delay;
+    start_edge = mode_edge + (same_edge ? 0 : 1);
+
+    // mode and start rise a quarter period after the falling edge before
+    // the clk edge that is to sample them
+    while (cycle < start_edge) begin
+      if (cycle + 1 == mode_edge) begin
+        mbist_mode = 1;
+        pause_mark = pause_index;
+      end
+      if (cycle + 1 == start_edge)
+        mbist_start = 1;
+      @(negedge clk);
+      #(clk_period / 4.0);
+      if (cycle == header_edge && (host_accepted != host_before + 1 || frames.size() != 1))
+        fail($sformatf("READOUT header offered to a ready host stream did not move at clk edge %0d", header_edge));
+    end
+    if (frames.size() != 1)
+      bench_error("no frame expected over the memory test");
+    for (int k = 0; k < BINS; k++)
+      frames[0].lo[k] = 0;
+    frames[0].sum_exact = 0;
+
+    waited = 0;
+    while (mbist_done !== 1'b1 && waited < MBIST_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    done_cycles = cycle - start_edge + 1;
+    if (mbist_done !== 1'b1)
+      fail($sformatf("mbist_done still %b %0d cycles after the start", mbist_done, done_cycles));
+    else if (done_cycles < MARCH_CYCLES)
+      fail($sformatf("mbist_done rose %0d cycles after the start, before March C- could end", done_cycles));
+    for (int i = 0; i < 4; i++) begin
+      @(negedge clk);
+      if (mbist_done !== 1'b1 || mbist_fail !== '0)
+        fail($sformatf("mbist_done %b, mbist_fail %b after a test in the first cycles of a READOUT", mbist_done,
+                       mbist_fail));
+    end
+
+    // start falls, then the mode, and the frame goes on
+    mbist_start = 0;
+    cycles(4);
+    @(negedge clk);
+    mbist_mode = 0;
+
+    // March C- ends with every word at zero
+    forget_maps();
+    for (int k = 0; k < BINS; k++) begin
+      lo[k] = 0;
+      hi[k] = 0;
+    end
+    histogram_exact = 0;
+    wait_frames(20000);
+    pause_check = 0;
+    start_check = 0;
+    if (pause_index != DATA_WORDS + 3)
+      fail($sformatf("frame over a memory test gave %0d words, %0d expected", pause_index, DATA_WORDS + 3));
+    if (pause_late > 4)
+      fail($sformatf("%0d readout words moved with mbist_mode at 1, the one on the outputs and three behind it expected",
+                     pause_late));
+    if (same_edge)
+      timing = "at the same edge";
+    else
+      timing = "one cycle later";
+    $display("memory test %0d cycles into a READOUT, start %s: header at clk edge %0d, first ro_clk edge %0.2f ns after the mode's first clk edge, %0d words moved before the mode and %0d in memory test mode, mbist_done after %0d cycles, first %0d data words %0d with their count and %0d zero",
+             delay, timing, header_edge, phase, pause_mark, pause_late, done_cycles, 2 * N_BANKS,
+             2 * N_BANKS - start_zero, start_zero);
+  endtask
+
+  // +frame_start_step=N runs every Nth delay only
+  task automatic test_mbist_frame_start();
+    int cases;
+    int zeros;
+    int step;
+    if (!$value$plusargs("frame_start_step=%d", step))
+      step = 1;
+    if (step < 1)
+      bench_error($sformatf("+frame_start_step=%0d must be 1 or more", step));
+    bring_up(0);
+    cases = 0;
+    zeros = 0;
+    for (int delay = 0; delay <= START_DELAY_LAST; delay += step)
+      for (int timing = 0; timing < 2; timing++) begin
+        frame_start_case(delay, timing == 0);
+        cases++;
+        zeros += start_zero;
+      end
+    $display("memory test in the first cycles of a READOUT: %0d cases, mode 0 to %0d cycles after the header, start with it and one cycle later, %0d of %0d first data words read as zero",
+             cases, START_DELAY_LAST, zeros, cases * 2 * N_BANKS);
+  endtask
+
   // patches swept across the central pixel, ring samples included
   function automatic logic [249:0] swept_patch(int k);
     /*verilator no_inline_task*/
@@ -2837,6 +3464,10 @@
         "host_errors": test_host_errors();
         "map_error": test_map_error();
         "mbist_fault": test_mbist_fault();
+        "mbist_reset_held": test_mbist_reset_held();
+        "mbist_readout_pause": test_mbist_readout_pause();
+        "mbist_reset_streams": test_mbist_reset_streams();
+        "mbist_frame_start": test_mbist_frame_start();
         "subpixel": test_subpixel();
         default: bench_error($sformatf("unknown test %s", names[i]));
       endcase
