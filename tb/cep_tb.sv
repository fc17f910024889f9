`timescale 1ns/1ps

module cep_tb;

  localparam int N_BANKS = 8;
  localparam int TOP_CHAINS = 13;
  localparam int WIDTH = 16 * N_BANKS;
  localparam int HEIGHT = 64;
  localparam int BINS = WIDTH * HEIGHT;
  localparam int DATA_WORDS = 512 * N_BANKS;
  localparam int SATURATED = 65535;
  localparam int QUADRANT_SPAN = 524288;

  // The bench assumes that an event leaves the pipeline within DRAIN cycles
  // of its acceptance, or of the last map write, CLEAR or READOUT that could
  // hold it. It is a bound, not a latency: events younger than that are
  // judged with every outcome they can have.
  localparam int DRAIN = 400;

  // host to partition delay of MODE and map writes, allowed either way
  localparam int MAP_LAG = 16;
  localparam int MODE_LAG = 16;

  // clk edges from a core reset's release until the ready outputs are 1
  localparam int READY_EDGES = 4;

  // bound for the readout side to come back
  localparam int RO_SETTLE = 12;

  // clk cycles that a host word may wait when no READOUT or CLEAR runs
  localparam int HOST_STALL = 16;

  // phases of ro_clk at which a one-cycle core reset is placed
  localparam int RESET_PHASES = 8;

  // March C- makes ten accesses to every word, one a cycle on the map SRAM's single port
  localparam int MARCH_CYCLES = 10 * 512;

  // clk cycles from mbist_start to mbist_done, the accesses and eight register stages
  localparam int MBIST_CYCLES = 5128;

  localparam int OUT_DROPPED = -1;
  localparam int OUT_GONE = -2;

  localparam logic [3:0] OP_MAP = 4'd1;
  localparam logic [3:0] OP_WINDOW = 4'd2;
  localparam logic [3:0] OP_MODE = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_READOUT = 4'd5;
  localparam logic [3:0] OP_CLEAR = 4'd6;

  typedef struct {
    logic [249:0] patch;
    int col;
    int row;
    bit gap;
  } stim_t;

  typedef struct {
    int q;
    logic [249:0] patch;
    int col;
    int row;
    longint cycle;
    int count;
    int outcome[4];
  } pending_t;

  typedef struct {
    logic [31:0] data;
    bit last;
    int gap;
  } host_word_t;

  class frame_t;
    int lo[];
    int hi[];
    longint counted_lo;
    longint counted_hi;
    longint dropped_lo;
    longint dropped_hi;
    longint taken_lo;
    longint taken_hi;
    longint counted_seen;
    int errors;
    int index;
    bit shown;
    bit aborting;
    bit held_expected;
    logic [31:0] held_data;
    int trailer_index;
    bit open;
    longint bin_sum;
    bit sum_exact;

    function new();
      lo = new[BINS];
      hi = new[BINS];
    endfunction
  endclass

  // ports
  logic clk;
  logic rst_n;
  logic ro_clk;
  logic ro_rst_n;
  logic ev_valid [4];
  logic ev_ready [4];
  logic [249:0] ev_patch [4];
  logic [10:0] ev_col [4];
  logic [10:0] ev_row [4];
  logic host_valid;
  logic host_ready;
  logic [31:0] host_data;
  logic host_last;
  logic ro_valid;
  logic ro_ready;
  logic [31:0] ro_data;
  logic ro_last;
  logic test_mode;
  logic scan_en;
  logic [16+TOP_CHAINS-1:0] scan_in;
  logic [16+TOP_CHAINS-1:0] scan_out;
  logic mbist_mode;
  logic mbist_start;
  logic mbist_done;
  logic [4+N_BANKS-1:0] mbist_fail;

  cep_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev0_valid   (ev_valid[0]),
    .ev0_ready   (ev_ready[0]),
    .ev0_patch   (ev_patch[0]),
    .ev0_col     (ev_col[0]),
    .ev0_row     (ev_row[0]),
    .ev1_valid   (ev_valid[1]),
    .ev1_ready   (ev_ready[1]),
    .ev1_patch   (ev_patch[1]),
    .ev1_col     (ev_col[1]),
    .ev1_row     (ev_row[1]),
    .ev2_valid   (ev_valid[2]),
    .ev2_ready   (ev_ready[2]),
    .ev2_patch   (ev_patch[2]),
    .ev2_col     (ev_col[2]),
    .ev2_row     (ev_row[2]),
    .ev3_valid   (ev_valid[3]),
    .ev3_ready   (ev_ready[3]),
    .ev3_patch   (ev_patch[3]),
    .ev3_col     (ev_col[3]),
    .ev3_row     (ev_row[3]),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_data   (host_data),
    .host_last   (host_last),
    .ro_clk      (ro_clk),
    .ro_rst_n    (ro_rst_n),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_data     (ro_data),
    .ro_last     (ro_last),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // bench state
  string test_name;
  real clk_period;
  real ro_period;
  longint cycle;
  int failures;
  bit checks_on;

  stim_t feed [4][$];
  stim_t shown_stim [4];
  bit fired [4];
  bit pause [4];
  longint ev_accepted [4];

  host_word_t host_feed [$];
  bit host_fired;
  int host_gap;
  longint host_accepted;
  longint host_stall;
  longint host_stall_max;
  bit watch_stream;
  longint stream_gaps;

  int ro_policy;
  int ro_ready_percent;
  int ro_tick;
  bit ro_hold;
  logic [31:0] ro_held_data;
  logic ro_held_last;
  longint ro_words;

  longint measure_from;
  longint measure_to;
  longint measure_events;
  int measure_mask;

  longint mbist_mode_cycles;
  longint mbist_off_cycles;
  logic [4+N_BANKS-1:0] fault_bits;

  // model state
  logic [31:0] map_now [4][512];
  logic [31:0] map_prev [4][512];
  longint map_change [4][512];
  bit map_known [4][512];
  int known_list [4][$];

  bit run;
  bit mode3x3;
  bit mode_prev;
  longint mode_change;
  int ox;
  int oy;
  int errors;

  int lo [BINS];
  int hi [BINS];
  longint counted_lo;
  longint counted_hi;
  longint dropped_lo;
  longint dropped_hi;
  longint taken_lo;
  longint taken_hi;
  bit histogram_exact;

  pending_t pending [$];
  longint hold_mark [4];
  frame_t frames [$];
  bit ro_down;

  int host_state;
  int map_quadrant;
  int map_address_next;
  int map_left;

  // checks
  function automatic void fail(input string message);
    failures++;
    $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
    if (failures >= 20) begin
      $display("too many mismatches");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void bench_error(input string message);
    /*verilator no_inline_task*/
    $display("ERROR bench: %s", message);
    $display("BENCH FAIL");
    $fatal(1, "bench cannot go on");
  endfunction

  // event model
  // Functions that read no module state are kept out of line, which keeps
  // the simulator's C++ build to about a minute.
  function automatic int sample(logic [249:0] patch, int r, int c, bit m3);
    /*verilator no_inline_task*/
    if (m3 && (r == 0 || r == 4 || c == 0 || c == 4))
      return 0;
    return int'(patch[10*(5*r+c) +: 10]);
  endfunction

  function automatic int map_address(logic [249:0] patch, bit m3);
    /*verilator no_inline_task*/
    int total;
    int nx;
    int ny;
    int s;
    int dx;
    int dy;
    int bx;
    int by;
    total = 0;
    nx = 0;
    ny = 0;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++) begin
        s = sample(patch, r, c, m3);
        total += s;
        nx += c * s;
        ny += r * s;
      end
    if (total == 0)
      return 16 * 16 + 8;
    dx = 2 * nx - 3 * total;
    dy = 2 * ny - 3 * total;
    if (dx < 0)
      bx = 0;
    else if (dx >= 2 * total)
      bx = 31;
    else
      bx = (16 * dx) / total;
    if (dy < 0)
      by = 0;
    else if (dy >= 2 * total)
      by = 15;
    else
      by = (8 * dy) / total;
    return 16 * bx + by;
  endfunction

  function automatic int place(int q, int col, int row, logic [31:0] entry, bit on, int origin_x, int origin_y);
    /*verilator no_inline_task*/
    int gx;
    int gy;
    int x;
    int y;
    gx = 256 * col + int'($signed(entry[15:0])) + QUADRANT_SPAN * (q % 2);
    gy = 256 * row + int'($signed(entry[31:16])) + QUADRANT_SPAN * (q / 2);
    x = (gx >>> 6) - origin_x;
    y = (gy >>> 6) - origin_y;
    if (!on || x < 0 || x >= WIDTH || y < 0 || y >= HEIGHT)
      return OUT_DROPPED;
    return y * WIDTH + x;
  endfunction

  function automatic int outcome_now(int q, stim_t s);
    /*verilator no_inline_task*/
    int a;
    a = map_address(s.patch, mode3x3);
    return place(q, s.col, s.row, map_now[q][a], run, ox, oy);
  endfunction

  function automatic int bank_of(int b);
    /*verilator no_inline_task*/
    int x;
    int y;
    x = b % WIDTH;
    y = b / WIDTH;
    return (x / 2 + y) % N_BANKS;
  endfunction

  function automatic int saturate(int value);
    /*verilator no_inline_task*/
    return value > SATURATED ? SATURATED : value;
  endfunction

  function automatic void add_outcome(ref pending_t p, input int o);
    /*verilator no_inline_task*/
    for (int i = 0; i < p.count; i++)
      if (p.outcome[i] == o)
        return;
    if (p.count < 4) begin
      p.outcome[p.count] = o;
      p.count++;
    end else begin
      $display("ERROR bench: more than four outcomes for one event");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void outcome_range(pending_t p, output bit any_bin, output bit all_bin,
                                        output bit any_drop, output bit all_drop);
    /*verilator no_inline_task*/
    any_bin = 0;
    all_bin = 1;
    any_drop = 0;
    all_drop = 1;
    for (int i = 0; i < p.count; i++) begin
      if (p.outcome[i] >= 0)
        any_bin = 1;
      else
        all_bin = 0;
      if (p.outcome[i] == OUT_DROPPED)
        any_drop = 1;
      else
        all_drop = 0;
    end
  endfunction

  // a position cleared away by CLEAR before it was counted or dropped
  function automatic bit gone_possible(pending_t p);
    /*verilator no_inline_task*/
    for (int i = 0; i < p.count; i++)
      if (p.outcome[i] == OUT_GONE)
        return 1;
    return 0;
  endfunction

  function automatic bit gone_certain(pending_t p);
    /*verilator no_inline_task*/
    for (int i = 0; i < p.count; i++)
      if (p.outcome[i] != OUT_GONE)
        return 0;
    return 1;
  endfunction

  function automatic void settle(pending_t p);
    bit any_bin;
    bit all_bin;
    bit any_drop;
    bit all_drop;
    outcome_range(p, any_bin, all_bin, any_drop, all_drop);
    if (p.count == 1 && p.outcome[0] >= 0)
      lo[p.outcome[0]] = saturate(lo[p.outcome[0]] + 1);
    for (int i = 0; i < p.count; i++)
      if (p.outcome[i] >= 0)
        hi[p.outcome[i]] = saturate(hi[p.outcome[i]] + 1);
    if (all_bin)
      counted_lo++;
    if (any_bin)
      counted_hi++;
    if (all_drop)
      dropped_lo++;
    if (any_drop)
      dropped_hi++;
    if (!gone_possible(p))
      taken_lo++;
    if (!gone_certain(p))
      taken_hi++;
  endfunction

  function automatic void widen_frame(frame_t f, pending_t p);
    /*verilator no_inline_task*/
    bit any_bin;
    bit all_bin;
    bit any_drop;
    bit all_drop;
    outcome_range(p, any_bin, all_bin, any_drop, all_drop);
    for (int i = 0; i < p.count; i++)
      if (p.outcome[i] >= 0)
        f.hi[p.outcome[i]] = saturate(f.hi[p.outcome[i]] + 1);
    if (any_bin)
      f.counted_hi++;
    if (any_drop)
      f.dropped_hi++;
    if (!gone_certain(p))
      f.taken_hi++;
  endfunction

  // every pending event may still meet the configuration that holds now
  function automatic void refresh_pending(int only_quadrant);
    for (int i = 0; i < pending.size(); i++)
      if (only_quadrant < 0 || pending[i].q == only_quadrant) begin
        stim_t s;
        s.patch = pending[i].patch;
        s.col = pending[i].col;
        s.row = pending[i].row;
        s.gap = 0;
        add_outcome(pending[i], outcome_now(pending[i].q, s));
      end
  endfunction

  function automatic void model_event(int q, stim_t s);
    pending_t p;
    int a;
    a = map_address(s.patch, mode3x3);
    if (!map_known[q][a] && run) begin
      $display("ERROR bench: quadrant %0d event reads unloaded map entry %0d", q, a);
      $display("BENCH FAIL");
      $finish;
    end
    p.q = q;
    p.patch = s.patch;
    p.col = s.col;
    p.row = s.row;
    p.cycle = cycle;
    p.count = 0;
    add_outcome(p, place(q, s.col, s.row, map_now[q][a], run, ox, oy));
    if (cycle - map_change[q][a] <= MAP_LAG)
      add_outcome(p, place(q, s.col, s.row, map_prev[q][a], run, ox, oy));
    if (cycle - mode_change <= MODE_LAG) begin
      int b;
      b = map_address(s.patch, mode_prev);
      add_outcome(p, place(q, s.col, s.row, map_now[q][b], run, ox, oy));
      if (cycle - map_change[q][b] <= MAP_LAG)
        add_outcome(p, place(q, s.col, s.row, map_prev[q][b], run, ox, oy));
    end
    foreach (frames[i])
      if (frames[i].open)
        widen_frame(frames[i], p);
    pending.push_back(p);
  endfunction

  function automatic void write_map(int q, int a, logic [31:0] value);
    map_prev[q][a] = map_known[q][a] ? map_now[q][a] : value;
    map_now[q][a] = value;
    map_change[q][a] = cycle;
    hold_mark[q] = cycle;
    if (!map_known[q][a]) begin
      map_known[q][a] = 1;
      known_list[q].push_back(a);
    end
    refresh_pending(q);
  endfunction

  function automatic void forget_maps();
    for (int q = 0; q < 4; q++) begin
      for (int a = 0; a < 512; a++)
        map_known[q][a] = 0;
      known_list[q].delete();
    end
  endfunction

  function automatic void clear_counters();
    counted_lo = 0;
    counted_hi = 0;
    dropped_lo = 0;
    dropped_hi = 0;
    taken_lo = 0;
    taken_hi = 0;
  endfunction

  function automatic void model_clear();
    for (int b = 0; b < BINS; b++) begin
      lo[b] = 0;
      hi[b] = 0;
    end
    clear_counters();
    errors = 0;
    histogram_exact = 1;
    for (int q = 0; q < 4; q++)
      hold_mark[q] = cycle + 600;
    foreach (pending[i])
      add_outcome(pending[i], OUT_GONE);
  endfunction

  function automatic void model_readout();
    frame_t f;
    if (ro_down)
      return;
    f = new();
    for (int b = 0; b < BINS; b++) begin
      f.lo[b] = lo[b];
      f.hi[b] = hi[b];
    end
    f.counted_lo = counted_lo;
    f.counted_hi = counted_hi;
    f.dropped_lo = dropped_lo;
    f.dropped_hi = dropped_hi;
    f.taken_lo = taken_lo;
    f.taken_hi = taken_hi;
    f.counted_seen = 0;
    f.errors = errors;
    f.index = 0;
    f.shown = 0;
    f.aborting = 0;
    f.held_expected = 0;
    f.held_data = 0;
    f.trailer_index = 0;
    f.open = 1;
    f.bin_sum = 0;
    f.sum_exact = histogram_exact;
    foreach (pending[i])
      widen_frame(f, pending[i]);
    frames.push_back(f);
  endfunction

  function automatic void count_error();
    if (errors < 65535)
      errors++;
  endfunction

  function automatic void model_host_word(logic [31:0] data, bit last);
    case (host_state)
      0: begin
        // the previous packet has ended, so no later event belongs to its frame
        foreach (frames[i])
          frames[i].open = 0;
        case (data[31:28])
          OP_MAP: begin
            map_quadrant = int'(data[27:26]);
            map_address_next = int'(data[24:16]);
            map_left = int'(data[8:0]) + 1;
            if (last)
              count_error();
            else
              host_state = 1;
          end
          OP_WINDOW, OP_MODE, OP_START, OP_READOUT, OP_CLEAR: begin
            if (!last) begin
              count_error();
              host_state = 2;
            end else begin
              case (data[31:28])
                OP_WINDOW: begin
                  ox = int'(data[13:0]);
                  oy = int'(data[27:14]);
                  refresh_pending(-1);
                end
                OP_MODE: begin
                  mode_prev = mode3x3;
                  mode3x3 = data[0];
                  mode_change = cycle;
                  refresh_pending(-1);
                end
                OP_START: begin
                  run = data[0];
                  refresh_pending(-1);
                end
                OP_READOUT:
                  model_readout();
                default:
                  model_clear();
              endcase
            end
          end
          default: begin
            count_error();
            if (!last)
              host_state = 2;
          end
        endcase
      end
      1: begin
        write_map(map_quadrant, map_address_next, data);
        map_address_next = (map_address_next + 1) % 512;
        map_left--;
        if (map_left == 0) begin
          if (!last) begin
            count_error();
            host_state = 2;
          end else
            host_state = 0;
        end else if (last) begin
          count_error();
          host_state = 0;
        end
      end
      default: begin
        if (last)
          host_state = 0;
      end
    endcase
  endfunction

  function automatic void model_core_reset();
    foreach (pending[i])
      for (int k = 0; k < pending[i].count; k++)
        if (pending[i].outcome[k] >= 0)
          hi[pending[i].outcome[k]] = saturate(hi[pending[i].outcome[k]] + 1);
    pending.delete();
    clear_counters();
    errors = 0;
    histogram_exact = 0;
    run = 0;
    mode_prev = mode3x3;
    mode3x3 = 0;
    mode_change = cycle;
    ox = 0;
    oy = 0;
    host_state = 0;
  endfunction

  // clocks
  initial begin
    clk = 0;
    #0.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ro_clk = 0;
    #3.1;
    forever #(ro_period / 2.0) ro_clk = ~ro_clk;
  end

  // core monitor
  always @(posedge clk) begin
    cycle++;
    if (checks_on && !rst_n) begin
      for (int q = 0; q < 4; q++)
        if (ev_ready[q] !== 1'b0)
          fail($sformatf("ev%0d_ready is %b while rst_n is 0", q, ev_ready[q]));
      if (host_ready !== 1'b0)
        fail($sformatf("host_ready is %b while rst_n is 0", host_ready));
    end
    if (mbist_mode) begin
      mbist_mode_cycles++;
      mbist_off_cycles = 0;
    end else begin
      mbist_mode_cycles = 0;
      mbist_off_cycles++;
    end
    if (checks_on && rst_n && (mbist_fail & ~fault_bits) !== '0)
      fail($sformatf("mbist_fail is %b", mbist_fail));
    if (checks_on && mbist_off_cycles > 8 && mbist_done !== 1'b0)
      fail($sformatf("mbist_done is %b out of memory test mode", mbist_done));
    if (checks_on && mbist_mode_cycles > 2) begin
      for (int q = 0; q < 4; q++)
        if (ev_valid[q] && ev_ready[q] !== 1'b0)
          fail($sformatf("ev%0d took an event in memory test mode", q));
      if (host_ready !== 1'b0)
        fail($sformatf("host_ready is %b in memory test mode", host_ready));
    end

    host_fired = host_valid && host_ready === 1'b1;
    if (host_fired) begin
      host_accepted++;
      model_host_word(host_data, host_last);
    end
    if (host_valid && !host_fired)
      host_stall++;
    else
      host_stall = 0;
    if (host_stall > host_stall_max)
      host_stall_max = host_stall;
    if (watch_stream && ev_valid[0] !== 1'b1)
      stream_gaps++;

    for (int q = 0; q < 4; q++) begin
      fired[q] = ev_valid[q] && ev_ready[q] === 1'b1;
      if (fired[q]) begin
        ev_accepted[q]++;
        model_event(q, shown_stim[q]);
        if (cycle >= measure_from && cycle < measure_to && measure_mask[q])
          measure_events++;
      end
    end

    if (frames.size() > 0)
      for (int q = 0; q < 4; q++)
        hold_mark[q] = cycle;
    while (pending.size() > 0 && pending[0].cycle + DRAIN < cycle && hold_mark[pending[0].q] + DRAIN < cycle)
      settle(pending.pop_front());
  end

  // drivers
  always @(negedge clk) begin
    for (int q = 0; q < 4; q++)
      if (!ev_valid[q] || fired[q]) begin
        fired[q] = 0;
        ev_valid[q] = 0;
        if (!pause[q] && feed[q].size() > 0) begin
          stim_t s;
          s = feed[q].pop_front();
          if (!s.gap) begin
            shown_stim[q] = s;
            ev_valid[q] = 1;
            ev_patch[q] = s.patch;
            ev_col[q] = 11'(s.col);
            ev_row[q] = 11'(s.row);
          end
        end
      end

    if (!host_valid || host_fired) begin
      host_fired = 0;
      host_valid = 0;
      if (host_gap > 0)
        host_gap--;
      else if (host_feed.size() > 0) begin
        if (host_feed[0].gap > 0) begin
          host_gap = host_feed[0].gap - 1;
          host_feed[0].gap = 0;
        end else begin
          host_word_t w;
          w = host_feed.pop_front();
          host_valid = 1;
          host_data = w.data;
          host_last = w.last;
        end
      end
    end
  end

  // readout
  always @(negedge ro_clk) begin
    case (ro_policy)
      0: ro_ready = 1;
      1: ro_ready = ($urandom % 100) < ro_ready_percent;
      3: ro_ready = !(ro_valid === 1'b1 && ro_last === 1'b1);
      // slow at the end of a frame, so that every trailer word waits for room
      4: begin
        ro_tick++;
        if (frames.size() > 0 && frames[0].index >= DATA_WORDS - 40)
          ro_ready = ro_tick % 8 == 0;
        else
          ro_ready = ($urandom % 100) < ro_ready_percent;
      end
      default: ro_ready = 0;
    endcase
  end

  task automatic receive_word(logic [31:0] data, logic last);
    frame_t f;
    ro_words++;
    if (frames.size() == 0) begin
      fail($sformatf("readout word %08h last %b with no frame expected", data, last));
      return;
    end
    f = frames[0];

    if (f.aborting) begin
      if (f.held_expected) begin
        f.held_expected = 0;
        if (data !== f.held_data || last !== 1'b0)
          fail($sformatf("word held over core reset: expected %08h, seen %08h last %b", f.held_data, data, last));
        return;
      end
      case (f.trailer_index)
        0, 1:
          if (data !== 32'h0 || last !== 1'b0)
            fail($sformatf("aborted trailer T%0d: expected 00000000 last 0, seen %08h last %b", f.trailer_index, data, last));
        default:
          if (data !== 32'h8000_0000 || last !== 1'b1)
            fail($sformatf("aborted trailer T2: expected 80000000 last 1, seen %08h last %b", data, last));
      endcase
      f.trailer_index++;
      if (f.trailer_index == 3)
        void'(frames.pop_front());
      return;
    end

    if (f.index < DATA_WORDS) begin
      int y;
      int p;
      int b;
      y = f.index / (8 * N_BANKS);
      p = f.index % (8 * N_BANKS);
      b = y * WIDTH + 2 * p;
      if (last !== 1'b0)
        fail($sformatf("ro_last on data word %0d", f.index));
      for (int h = 0; h < 2; h++) begin
        int value;
        value = int'(h ? data[31:16] : data[15:0]);
        f.bin_sum += value;
        if ($isunknown(h ? data[31:16] : data[15:0]) || value < f.lo[b+h] || value > f.hi[b+h]) begin
          if (f.lo[b+h] == f.hi[b+h])
            fail($sformatf("word %0d bin (%0d, %0d): expected %0d, seen %0d", f.index, 2*p+h, y, f.lo[b+h], value));
          else
            fail($sformatf("word %0d bin (%0d, %0d): expected %0d to %0d, seen %0d", f.index, 2*p+h, y, f.lo[b+h], f.hi[b+h], value));
        end
      end
      f.index++;
      return;
    end

    case (f.index - DATA_WORDS)
      0: begin
        if (last !== 1'b0)
          fail("ro_last on T0");
        if ($isunknown(data) || longint'(data) < f.counted_lo || longint'(data) > f.counted_hi)
          fail($sformatf("T0 counted: expected %0d to %0d, seen %0d", f.counted_lo, f.counted_hi, data));
        f.counted_seen = longint'(data);
        // every counted position adds one to a bin, so after a CLEAR, and while
        // no bin can have saturated, the bins of a frame add up to T0 exactly
        for (int b = 0; b < BINS; b++)
          if (f.hi[b] >= SATURATED)
            f.sum_exact = 0;
        if (f.sum_exact && longint'(data) != f.bin_sum)
          fail($sformatf("T0 counted %0d, but the frame's bins add up to %0d", data, f.bin_sum));
      end
      1: begin
        if (last !== 1'b0)
          fail("ro_last on T1");
        if ($isunknown(data) || longint'(data) < f.dropped_lo || longint'(data) > f.dropped_hi)
          fail($sformatf("T1 dropped: expected %0d to %0d, seen %0d", f.dropped_lo, f.dropped_hi, data));
        // every position since the last clear is counted or dropped, once
        $display("frame: counted %0d + dropped %0d = %0d positions, %0d to %0d taken", f.counted_seen, data,
                 f.counted_seen + longint'(data), f.taken_lo, f.taken_hi);
        if (f.counted_seen + longint'(data) < f.taken_lo || f.counted_seen + longint'(data) > f.taken_hi)
          fail($sformatf("T0 + T1 is %0d, but %0d to %0d positions were taken", f.counted_seen + longint'(data),
                         f.taken_lo, f.taken_hi));
      end
      default: begin
        if (last !== 1'b1)
          fail("T2 without ro_last");
        if (data !== {16'h0, 16'(f.errors)})
          fail($sformatf("T2: expected %08h, seen %08h", {16'h0, 16'(f.errors)}, data));
      end
    endcase
    f.index++;
    if (f.index == DATA_WORDS + 3)
      void'(frames.pop_front());
  endtask

  always @(posedge ro_clk) begin
    if (checks_on) begin
      if (!ro_rst_n) begin
        if (ro_valid !== 1'b0)
          fail($sformatf("ro_valid is %b while ro_rst_n is 0", ro_valid));
        ro_hold = 0;
      end else if (mbist_mode_cycles > 4 && ro_valid !== 1'b0) begin
        fail("ro_valid is 1 in memory test mode");
      end else begin
        if (ro_hold && (ro_valid !== 1'b1 || ro_data !== ro_held_data || ro_last !== ro_held_last))
          fail($sformatf("readout word not held: %08h last %b became valid %b %08h last %b",
                         ro_held_data, ro_held_last, ro_valid, ro_data, ro_last));
        if (ro_valid === 1'b1 && frames.size() > 0)
          frames[0].shown = 1;
        if (ro_valid === 1'b1 && ro_ready)
          receive_word(ro_data, ro_last);
        else if (ro_valid !== 1'b0 && ro_valid !== 1'b1)
          fail($sformatf("ro_valid is %b", ro_valid));
        ro_hold = ro_valid === 1'b1 && !ro_ready;
        ro_held_data = ro_data;
        ro_held_last = ro_last;
      end
    end
  end

  // readout reset clears the output register at once
  always @(negedge ro_rst_n) begin
    if (checks_on) begin
      #0.05;
      if (ro_valid !== 1'b0)
        fail("ro_valid still 1 after ro_rst_n fell");
      if (ro_last !== 1'b0 || ro_data !== 32'h0)
        fail($sformatf("ro_data %08h, ro_last %b just after ro_rst_n fell", ro_data, ro_last));
    end
  end

  // core reset acts at once, with no clk edge
  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.05;
      for (int q = 0; q < 4; q++)
        if (ev_ready[q] !== 1'b0)
          fail($sformatf("ev%0d_ready still %b after rst_n fell", q, ev_ready[q]));
      if (host_ready !== 1'b0)
        fail($sformatf("host_ready still %b after rst_n fell", host_ready));
      if (mbist_done !== 1'b0 || mbist_fail !== '0)
        fail($sformatf("mbist_done %b, mbist_fail %b just after rst_n fell", mbist_done, mbist_fail));
    end
  end

  // watchdog
  initial begin
    #(8ms);
    $display("ERROR watchdog: run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  // stimulus helpers
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic logic [249:0] put(logic [249:0] patch, int r, int c, int value);
    /*verilator no_inline_task*/
    logic [249:0] result;
    result = patch;
    result[10*(5*r+c) +: 10] = 10'(value);
    return result;
  endfunction

  // a spot whose centroid sits in the middle of ratio bin (bx, by) in both modes
  function automatic logic [249:0] spot(int bx, int by);
    /*verilator no_inline_task*/
    logic [249:0] patch;
    int left;
    int right;
    int up;
    int down;
    int shift_x;
    int shift_y;
    patch = '0;
    shift_x = 32 * (bx - 16) + 16;
    shift_y = 64 * (by - 8) + 32;
    left = shift_x < 0 ? -shift_x : 0;
    right = shift_x > 0 ? shift_x : 0;
    up = shift_y < 0 ? -shift_y : 0;
    down = shift_y > 0 ? shift_y : 0;
    patch = put(patch, 2, 1, left);
    patch = put(patch, 2, 3, right);
    patch = put(patch, 1, 2, up);
    patch = put(patch, 3, 2, down);
    patch = put(patch, 2, 2, 1024 - left - right - up - down);
    return patch;
  endfunction

  function automatic logic [249:0] add_noise(logic [249:0] patch, int amplitude);
    /*verilator no_inline_task*/
    logic [249:0] result;
    int value;
    result = patch;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++) begin
        value = int'(result[10*(5*r+c) +: 10]) + int'($urandom % (amplitude + 1));
        result[10*(5*r+c) +: 10] = 10'(value > 1023 ? 1023 : value);
      end
    return result;
  endfunction

  // pixel range of quadrant q that can reach the window, for offsets up to 6 pixels
  function automatic void reach(int q, output int col_min, output int col_max,
                                output int row_min, output int row_max);
    col_min = (64 * ox - QUADRANT_SPAN * (q % 2)) / 256 - 6;
    col_max = (64 * (ox + WIDTH) - QUADRANT_SPAN * (q % 2)) / 256 + 6;
    row_min = (64 * oy - QUADRANT_SPAN * (q / 2)) / 256 - 6;
    row_max = (64 * (oy + HEIGHT) - QUADRANT_SPAN * (q / 2)) / 256 + 6;
    if (col_min < 0) col_min = 0;
    if (row_min < 0) row_min = 0;
    if (col_max > 2047) col_max = 2047;
    if (row_max > 2047) row_max = 2047;
  endfunction

  // random in-window event of quadrant q, on a given bank unless bank is -1
  function automatic bit random_event(int q, int bank, int noise, output stim_t s, input int address = -1);
    int col_min;
    int col_max;
    int row_min;
    int row_max;
    int a;
    int o;
    s.gap = 0;
    reach(q, col_min, col_max, row_min, row_max);
    if (col_min > col_max || row_min > row_max || known_list[q].size() == 0)
      return 0;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      a = address >= 0 ? address : known_list[q][$urandom % known_list[q].size()];
      s.col = col_min + int'($urandom % (col_max - col_min + 1));
      s.row = row_min + int'($urandom % (row_max - row_min + 1));
      s.patch = spot(a / 16, a % 16);
      if (noise > 0)
        s.patch = add_noise(s.patch, noise);
      if (!map_known[q][map_address(s.patch, mode3x3)])
        continue;
      o = outcome_now(q, s);
      if (o >= 0 && (bank < 0 || bank_of(o) == bank))
        return 1;
    end
    return 0;
  endfunction

  // event of quadrant q on window bin (x, y)
  function automatic bit aimed_event(int q, int x, int y, output stim_t s);
    int gx;
    int gy;
    int low_x;
    int low_y;
    int start;
    int a;
    logic [31:0] entry;
    s.gap = 0;
    gx = 64 * (x + ox) - QUADRANT_SPAN * (q % 2);
    gy = 64 * (y + oy) - QUADRANT_SPAN * (q / 2);
    start = int'($urandom % 512);
    for (int k = 0; k < 512; k++) begin
      a = (start + k) % 512;
      if (!map_known[q][a])
        continue;
      entry = map_now[q][a];
      low_x = gx - int'($signed(entry[15:0]));
      low_y = gy - int'($signed(entry[31:16]));
      s.col = low_x <= 0 ? 0 : (low_x + 255) / 256;
      s.row = low_y <= 0 ? 0 : (low_y + 255) / 256;
      if (256 * s.col > low_x + 63 || 256 * s.row > low_y + 63 || s.col > 2047 || s.row > 2047)
        continue;
      s.patch = spot(a / 16, a % 16);
      if (outcome_now(q, s) != y * WIDTH + x)
        bench_error($sformatf("aimed event of quadrant %0d misses bin (%0d, %0d)", q, x, y));
      return 1;
    end
    return 0;
  endfunction

  function automatic void push_stray(int q, int count);
    stim_t s;
    int a;
    s.gap = 0;
    for (int i = 0; i < count; i++) begin
      a = known_list[q][$urandom % known_list[q].size()];
      s.col = int'($urandom % 2048);
      s.row = int'($urandom % 2048);
      s.patch = spot(a / 16, a % 16);
      feed[q].push_back(s);
    end
  endfunction

  function automatic void push_entry(int q, int address, int count);
    stim_t s;
    for (int i = 0; i < count; i++) begin
      if (!random_event(q, -1, 0, s, address))
        bench_error($sformatf("quadrant %0d cannot reach the window through entry %0d", q, address));
      feed[q].push_back(s);
    end
  endfunction

  function automatic stim_t gap_stim();
    /*verilator no_inline_task*/
    stim_t s;
    s.patch = '0;
    s.col = 0;
    s.row = 0;
    s.gap = 1;
    return s;
  endfunction

  function automatic void push_random(int q, int count, int noise, int max_gap);
    stim_t s;
    for (int i = 0; i < count; i++) begin
      if (!random_event(q, -1, noise, s))
        bench_error($sformatf("quadrant %0d cannot reach the window", q));
      feed[q].push_back(s);
      if (max_gap > 0)
        repeat ($urandom % (max_gap + 1))
          feed[q].push_back(gap_stim());
    end
  endfunction

  function automatic void push_aimed(int q, int x, int y, int count, int gaps);
    stim_t s;
    if (!aimed_event(q, x, y, s))
      bench_error($sformatf("quadrant %0d cannot reach bin (%0d, %0d)", q, x, y));
    for (int i = 0; i < count; i++) begin
      feed[q].push_back(s);
      repeat (gaps)
        feed[q].push_back(gap_stim());
    end
  endfunction

  task automatic wait_feeds();
    int guard;
    guard = 0;
    while (feed[0].size() + feed[1].size() + feed[2].size() + feed[3].size() > 0 ||
           ev_valid[0] || ev_valid[1] || ev_valid[2] || ev_valid[3]) begin
      @(posedge clk);
      guard++;
      if (guard > 400000)
        bench_error("event feeds never drained");
    end
  endtask

  task automatic drain();
    wait_feeds();
    cycles(DRAIN + 8);
  endtask

  // host packets
  function automatic void host_push(logic [31:0] data, bit last, int gap = 0);
    host_word_t w;
    w.data = data;
    w.last = last;
    w.gap = gap;
    host_feed.push_back(w);
  endfunction

  task automatic host_wait();
    int guard;
    guard = 0;
    while (host_feed.size() > 0 || host_valid || host_gap > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 200000)
        bench_error("host stream stuck");
    end
    @(negedge clk);
  endtask

  function automatic logic [31:0] header(logic [3:0] opcode, logic [27:0] fields);
    /*verilator no_inline_task*/
    return {opcode, fields};
  endfunction

  task automatic send(logic [3:0] opcode, logic [27:0] fields);
    host_push(header(opcode, fields), 1);
    host_wait();
  endtask

  task automatic set_window(int origin_x, int origin_y);
    send(OP_WINDOW, {14'(origin_y), 14'(origin_x)});
  endtask

  task automatic set_mode(bit m3);
    send(OP_MODE, {27'h0, m3});
  endtask

  task automatic set_run(bit on);
    send(OP_START, {27'h0, on});
  endtask

  task automatic clear();
    send(OP_CLEAR, 28'h0);
  endtask

  task automatic readout();
    send(OP_READOUT, 28'h0);
  endtask

  function automatic logic [31:0] map_header(int q, int start, int count);
    /*verilator no_inline_task*/
    return {OP_MAP, 2'(q), 1'b0, 9'(start), 7'h0, 9'(count - 1)};
  endfunction

  function automatic logic [31:0] linear_entry(int a);
    /*verilator no_inline_task*/
    int bx;
    int by;
    bx = a / 16;
    by = a % 16;
    return {16'(16 * by - 120), 16'(8 * bx - 124)};
  endfunction

  function automatic logic [31:0] mirrored_entry(int a);
    /*verilator no_inline_task*/
    int bx;
    int by;
    bx = a / 16;
    by = a % 16;
    return {16'(124 - 16 * by), 16'(132 - 8 * bx)};
  endfunction

  function automatic logic [31:0] spread_entry(int a);
    /*verilator no_inline_task*/
    int bx;
    int by;
    bx = a / 16;
    by = a % 16;
    return {16'(64 * (by - 8) + 32), 16'(64 * (bx - 16) + 32)};
  endfunction

  function automatic void push_map(int q, int start, logic [31:0] entries [$], int gap = 0);
    host_push(map_header(q, start, entries.size()), 0, gap);
    foreach (entries[i])
      host_push(entries[i], i == entries.size() - 1);
  endfunction

  task automatic load_map(int q, int variant);
    logic [31:0] entries [$];
    for (int a = 0; a < 512; a++)
      case (variant)
        0: entries.push_back(linear_entry(a));
        1: entries.push_back(mirrored_entry(a));
        default: entries.push_back(spread_entry(a));
      endcase
    push_map(q, 0, entries);
  endtask

  task automatic wait_frames(int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (frames.size() > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("frame not finished within %0d cycles: %0d frames left, word %0d", limit_cycles, frames.size(), frames[0].index));
        frames.delete();
      end
    end
  endtask

  task automatic wait_word(int index);
    int waited;
    waited = 0;
    while (frames.size() != 1 || frames[0].aborting || frames[0].index < index) begin
      @(posedge clk);
      waited++;
      if (waited > 40000)
        bench_error($sformatf("frame does not reach word %0d", index));
    end
  endtask

  task automatic check_readout(int limit_cycles = 40000);
    readout();
    wait_frames(limit_cycles);
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 0;
    core_reset_seen();
    #(length_ns);
    rst_n = 1;
  endtask

  // the readout side sees a core reset at once
  function automatic void core_reset_seen();
    model_core_reset();
    for (int i = 0; i < frames.size(); i++) begin
      if (i == 0 && frames[0].index == DATA_WORDS + 2 && ro_valid === 1'b1 && ro_last === 1'b1) begin
        // T2 on the outputs ends its frame normally
        frames[0].open = 0;
      end else if (i == 0 && (frames[0].index > 0 || frames[0].shown || ro_valid === 1'b1)) begin
        frames[0].aborting = 1;
        frames[0].trailer_index = 0;
        frames[0].held_expected = ro_valid === 1'b1;
        frames[0].held_data = ro_data;
        frames[0].open = 0;
      end else begin
        frames.delete(i);
        i--;
      end
    end
  endfunction

  task automatic ready_after_core_reset();
    for (int edges = 1; edges <= READY_EDGES; edges++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (host_ready === 1'b1 && ev_ready[0] === 1'b1 && ev_ready[1] === 1'b1 &&
          ev_ready[2] === 1'b1 && ev_ready[3] === 1'b1)
        return;
    end
    fail($sformatf("ports not ready %0d clk edges after rst_n rose", READY_EDGES));
  endtask

  // configuration used by most runs: window over the sensor centre
  localparam int CENTRE_OX = 8192 - WIDTH / 2;
  localparam int CENTRE_OY = 8192 - HEIGHT / 2;

  // map entries 320 to 327 (bin_x 20) hold the offsets at the ends of the range
  localparam int EDGE_BASE = 320;

  task automatic release_resets();
    rst_n = 0;
    ro_rst_n = 0;
    cycles(6);
    checks_on = 1;
    cycles(4);
    @(negedge clk);
    rst_n = 1;
    ro_rst_n = 1;
    ready_after_core_reset();
    cycles(RO_SETTLE);
  endtask

  task automatic bring_up(int variant);
    release_resets();
    for (int q = 0; q < 4; q++)
      load_map(q, variant);
    host_wait();
    clear();
    set_window(CENTRE_OX, CENTRE_OY);
    set_mode(0);
    set_run(1);
  endtask

  function automatic void start_measure(longint from, longint length, int mask);
    measure_from = from;
    measure_to = from + length;
    measure_events = 0;
    measure_mask = mask;
  endfunction

  task automatic wait_measure();
    while (cycle < measure_to)
      @(posedge clk);
  endtask

  function automatic real measured_rate();
    return real'(measure_events) / real'(measure_to - measure_from);
  endfunction

  // runs
  task automatic test_peak_workload();
    stim_t s;
    stim_t pool [4][N_BANKS][$];
    int traffic;
    real rate;
    traffic = 16000;
    bring_up(0);
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < N_BANKS; b++)
        for (int i = 0; i < 256; i++) begin
          if (!random_event(q, b, 3, s))
            bench_error("no event for the peak workload");
          pool[q][b].push_back(s);
        end
    for (int k = 0; k < traffic; k++)
      for (int q = 0; q < 4; q++)
        feed[q].push_back(pool[q][(q + k) % N_BANKS][$urandom % 256]);
    $display("FIGURE peak_busy_from_ns %0d", longint'($realtime));
    start_measure(cycle + 1000, traffic - 2000, 4'hf);
    wait_measure();
    rate = measured_rate();
    $display("FIGURE peak_events_per_cycle %0.3f", rate);
    if (rate < 4.0)
      fail($sformatf("peak workload took %0.3f events a cycle, 4.0 required", rate));
    wait_feeds();
    $display("FIGURE peak_busy_to_ns %0d", longint'($realtime));
    cycles(DRAIN + 8);
    check_readout();
  endtask

  task automatic test_uniform();
    real rate;
    bring_up(0);
    for (int q = 0; q < 4; q++)
      push_random(q, 3000, 40, 0);
    start_measure(cycle + 500, 2000, 4'hf);
    wait_measure();
    rate = measured_rate();
    $display("FIGURE sustained_events_per_cycle %0.3f", rate);
    if (rate < 3.5)
      fail($sformatf("uniform workload took %0.3f events a cycle, 3.5 required", rate));
    drain();
    check_readout();
  endtask

  task automatic test_collisions();
    logic [31:0] entries [$];
    int centre_x;
    int centre_y;
    bring_up(0);

    // entries 510 and 511 of every quadrant aim at the word of bins (62, 31) and (63, 31)
    centre_x = WIDTH / 2 - 1;
    centre_y = HEIGHT / 2 - 1;
    for (int q = 0; q < 4; q++) begin
      int off_x;
      int off_y;
      off_x = q % 2 ? -32 : 224;
      off_y = q / 2 ? -32 : 224;
      entries.delete();
      entries.push_back({16'(off_y), 16'(off_x - 64)});
      entries.push_back({16'(off_y), 16'(off_x)});
      push_map(q, 510, entries);
    end
    host_wait();
    cycles(MAP_LAG + 4);

    // one bin at distances 1 to 5
    for (int d = 1; d <= 5; d++)
      push_aimed(0, 20, 10, 6, d - 1);
    // both halves of one word at distances 1 to 4
    for (int d = 1; d <= 4; d++)
      for (int i = 0; i < 5; i++) begin
        push_aimed(0, 20, 10, 1, d - 1);
        push_aimed(0, 21, 10, 1, d - 1);
      end
    // another word of the same bank in between
    for (int i = 0; i < 8; i++) begin
      push_aimed(0, 20, 10, 1, 0);
      push_aimed(0, 20 + 2 * N_BANKS, 10, 1, i % 3);
    end
    wait_feeds();

    // every quadrant on one bin and on both halves of its word
    for (int q = 0; q < 4; q++) begin
      push_aimed(q, centre_x, centre_y, 150, 0);
      for (int i = 0; i < 40; i++) begin
        push_aimed(q, centre_x - (q % 2), centre_y, 1, i % 4);
        push_aimed(q, centre_x - 1 + (q % 2), centre_y, 1, 0);
      end
    end
    wait_feeds();

    // one bin in each half of two banks per quadrant, up to 1023 each, so
    // that bits 0 to 9 of every bank's write data are written as 1
    for (int q = 0; q < 4; q++) begin
      stim_t target [4];
      int row;
      int first;
      row = q / 2 ? 40 : 8;
      first = 32 * (q % 2) + 4;
      for (int i = 0; i < 4; i++) begin
        int pair;
        pair = first + ((2 * q + i / 2 - row - first) % N_BANKS + N_BANKS) % N_BANKS;
        if (!aimed_event(q, 2 * pair + i % 2, row, target[i]))
          bench_error($sformatf("quadrant %0d cannot reach bin (%0d, %0d)", q, 2 * pair + i % 2, row));
      end
      for (int k = 0; k < 1023; k++)
        for (int i = 0; i < 4; i++)
          feed[q].push_back(target[i]);
    end
    wait_feeds();

    // saturation, with the other half of the word counting on
    push_aimed(0, centre_x, centre_y, 65600, 0);
    push_aimed(1, centre_x - 1, centre_y, 3000, 0);
    wait_feeds();
    for (int q = 0; q < 4; q++)
      push_aimed(q, centre_x, centre_y, 20, 0);
    drain();
    check_readout();
  endtask

  task automatic test_one_bank();
    stim_t s;
    real rate;
    bring_up(0);

    // one quadrant on one bank
    for (int k = 0; k < 3000; k++) begin
      if (!random_event(0, 3, 0, s))
        bench_error("no event on bank 3");
      feed[0].push_back(s);
    end
    start_measure(cycle + 200, 2000, 4'h1);
    wait_measure();
    rate = measured_rate();
    $display("FIGURE one_bank_events_per_cycle %0.3f", rate);
    if (rate < 0.95)
      fail($sformatf("one quadrant on one bank took %0.3f events a cycle", rate));
    drain();

    // four quadrants on one bank
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 600; k++) begin
        if (!random_event(q, 5, 0, s))
          bench_error("no event on bank 5");
        feed[q].push_back(s);
      end
    start_measure(cycle + 200, 1800, 4'hf);
    wait_measure();
    rate = measured_rate();
    $display("FIGURE shared_bank_events_per_cycle %0.3f", rate);
    if (rate < 0.95)
      fail($sformatf("four quadrants on one bank took %0.3f events a cycle", rate));
    drain();

    // one column of bins from quadrants 0 and 2
    // rows 0 to 23 and 32 to 55 lie inside both quadrants' reach, and a period
    // of 24 keeps the two rows of a cycle four banks apart
    for (int k = 0; k < 2000; k++) begin
      push_aimed(0, 40, k % 24, 1, 0);
      push_aimed(2, 40, HEIGHT / 2 + (k + 4) % 24, 1, 0);
    end
    start_measure(cycle + 200, 1500, 4'h5);
    wait_measure();
    rate = measured_rate();
    $display("FIGURE column_events_per_cycle %0.3f", rate);
    if (rate < 1.9)
      fail($sformatf("two quadrants on one column took %0.3f events a cycle", rate));
    drain();
    check_readout();
  endtask

  task automatic test_map_while_running();
    logic [31:0] entries [$];
    longint started;
    longint ended;
    longint events;
    bring_up(0);

    // rewrite maps while events flow
    for (int q = 0; q < 4; q++)
      push_random(q, 2500, 20, 1);
    cycles(300);
    load_map(0, 1);
    for (int a = 100; a < 164; a++)
      entries.push_back(mirrored_entry(a));
    push_map(2, 100, entries, 5);
    entries.delete();
    entries.push_back(mirrored_entry(200));
    push_map(1, 200, entries, 3);
    host_wait();
    drain();
    check_readout();
    clear();

    // 3x3 mode and back, with a gap around each change
    cycles(40);
    set_mode(1);
    cycles(MODE_LAG + 8);
    for (int q = 0; q < 4; q++)
      push_random(q, 800, 60, 0);
    cycles(200);
    entries.delete();
    for (int a = 0; a < 512; a++)
      entries.push_back(mirrored_entry(a));
    push_map(3, 0, entries);
    host_wait();
    drain();
    check_readout();
    clear();
    set_mode(0);
    cycles(MODE_LAG + 8);
    for (int q = 0; q < 4; q++)
      push_random(q, 800, 60, 0);
    drain();
    check_readout();

    // a whole map and commands behind it while quadrant 0 offers an event every cycle
    clear();
    set_run(1);
    push_random(0, 1500, 20, 0);
    cycles(200);
    watch_stream = 1;
    stream_gaps = 0;
    host_stall_max = 0;
    started = cycle;
    events = ev_accepted[0];
    load_map(0, 0);
    host_push(header(OP_START, 28'h0), 1);
    host_push(header(OP_START, 28'h1), 1);
    host_push(header(OP_READOUT, 28'h0), 1);
    while (host_feed.size() > 0 || host_valid) begin
      @(posedge clk);
      if (host_stall > HOST_STALL) begin
        fail($sformatf("host word %08h waited %0d cycles against the event stream", host_data, host_stall));
        return;
      end
    end
    $display("map of 513 words, START 0, START 1 and READOUT taken in %0d cycles, longest wait %0d, %0d events meanwhile",
             cycle - started, host_stall_max, ev_accepted[0] - events);
    if (host_stall_max > HOST_STALL)
      fail($sformatf("a host word waited %0d cycles against the event stream", host_stall_max));

    // events behind these read the new entries, in this frame and after the clear
    push_random(0, 2500, 20, 0);
    host_push(header(OP_CLEAR, 28'h0), 1);
    ended = 0;
    while (frames.size() > 0 || host_feed.size() > 0 || host_valid) begin
      @(posedge clk);
      if (frames.size() == 0 && ended == 0)
        ended = cycle;
      if (cycle - started > 40000)
        bench_error("READOUT or CLEAR never taken");
    end
    if (ended > 0 && cycle - ended > 32)
      fail($sformatf("CLEAR taken %0d cycles after the frame ended", cycle - ended));
    started = cycle;
    host_push(header(OP_START, 28'h1), 1);
    host_wait();
    $display("START taken %0d cycles after the CLEAR", cycle - started);
    if (cycle - started > 512 + 2 * DRAIN)
      fail($sformatf("START behind a CLEAR waited %0d cycles", cycle - started));
    cycles(1000);
    watch_stream = 0;
    if (stream_gaps > 0)
      fail($sformatf("ev0_valid was 0 in %0d cycles of the full-rate stream", stream_gaps));
    feed[0].delete();
    drain();
    check_readout();
  endtask

  task automatic test_readout_backpressure();
    bring_up(0);
    for (int q = 0; q < 4; q++)
      push_random(q, 2000, 20, 0);
    drain();

    // events keep coming while the frame is read. quadrant 0 first aims at
    // the first word of the raster, so that positions on their way to it
    // meet the READOUT.
    for (int i = 0; i < 200; i++) begin
      push_aimed(0, 0, 0, 1, 0);
      push_aimed(0, 1, 0, 1, 0);
    end
    for (int q = 0; q < 4; q++)
      push_random(q, 1500, 20, 2);
    cycles(100);
    ro_ready_percent = 50;
    ro_policy = 1;
    host_push(header(OP_READOUT, 28'h0), 1);
    fork
      begin
        repeat (1200) @(posedge ro_clk);
        ro_policy = 2;
        repeat (700) @(posedge ro_clk);
        ro_policy = 1;
        repeat (1500) @(posedge ro_clk);
        ro_policy = 2;
        repeat (900) @(posedge ro_clk);
        ro_policy = 1;
      end
    join_none
    host_wait();
    wait_frames(80000);
    ro_policy = 0;
    drain();
    ro_ready_percent = 85;
    ro_policy = 4;
    check_readout();
    ro_policy = 0;
  endtask

  task automatic test_back_to_back();
    bring_up(0);
    for (int q = 0; q < 4; q++)
      push_random(q, 1500, 20, 0);
    drain();

    // two frames with nothing between, then clear and start at once
    ro_ready_percent = 70;
    ro_policy = 1;
    host_push(header(OP_READOUT, 28'h0), 1);
    host_push(header(OP_START, 28'h0), 1);
    host_push(header(OP_READOUT, 28'h0), 1);
    host_push(header(OP_CLEAR, 28'h0), 1);
    host_push(header(OP_START, 28'h1), 1);
    host_wait();
    for (int q = 0; q < 4; q++)
      push_random(q, 600, 20, 1);
    wait_frames(80000);
    ro_policy = 0;
    drain();

    // clear and start right behind a readout
    host_push(header(OP_READOUT, 28'h0), 1);
    host_push(header(OP_CLEAR, 28'h0), 1);
    host_push(header(OP_START, 28'h1), 1);
    host_wait();
    for (int q = 0; q < 4; q++)
      push_random(q, 300, 20, 1);
    wait_frames(40000);
    drain();
    check_readout();

    // CLEAR, then READOUT, while every quadrant offers an event each cycle.
    // Positions held over either pause count once it ends, so the next
    // frame's T0 + T1 covers every event taken after the CLEAR.
    set_run(1);
    for (int q = 0; q < 4; q++)
      push_random(q, 2000, 20, 0);
    cycles(300);
    host_push(header(OP_CLEAR, 28'h0), 1);
    host_push(header(OP_START, 28'h1), 1);
    host_wait();
    cycles(300);
    host_push(header(OP_READOUT, 28'h0), 1);
    host_wait();
    wait_frames(40000);
    for (int q = 0; q < 4; q++)
      if (feed[q].size() == 0)
        bench_error("stream ended before the READOUT did");
    drain();
    check_readout();
  endtask

  task automatic test_core_reset();
    int waited;
    stim_t s;
    bring_up(0);

    // reset in mid-traffic, with a host word and events waiting over it
    for (int q = 0; q < 4; q++)
      push_random(q, 1500, 20, 1);
    cycles(700);
    @(negedge clk);
    #(clk_period / 3.0);
    rst_n = 0;
    core_reset_seen();
    host_push(header(4'h0, 28'h123_4567), 1);
    cycles(5);
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1;
    ready_after_core_reset();
    host_wait();
    for (int q = 0; q < 4; q++)
      pause[q] = 1;
    cycles(DRAIN + 8);
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    for (int q = 0; q < 4; q++)
      pause[q] = 0;
    drain();
    check_readout();

    // one-cycle pulse while a readout word waits on ro_ready
    ro_policy = 0;
    host_push(header(OP_READOUT, 28'h0), 1);
    host_wait();
    waited = 0;
    while (frames.size() > 0 && frames[0].index < 1500) begin
      @(posedge clk);
      waited++;
      if (waited > 40000)
        bench_error("frame does not start");
    end
    ro_policy = 2;
    repeat (5) @(posedge ro_clk);
    waited = 0;
    while (ro_valid !== 1'b1) begin
      @(posedge ro_clk);
      waited++;
      if (waited > 100)
        bench_error("no readout word shown");
    end
    core_reset_pulse(clk_period);
    ready_after_core_reset();
    repeat (40) @(posedge ro_clk);
    ro_policy = 0;
    wait_frames(2000);

    // row 0 gets a different count in every word, so that a stale word shows
    cycles(RO_SETTLE);
    clear();
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    for (int p = 0; p < 24; p++)
      push_aimed(0, 2 * p, 0, p + 1, 0);
    drain();
    cycles(DRAIN);

    // one-cycle resets at eight phases of ro_clk, each while a word waits on
    // ro_ready. In odd phases the next READOUT is sent as soon as host_ready
    // rises, while the held word and the aborted trailer are still to come.
    host_push(header(OP_READOUT, 28'h0), 1);
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      host_wait();
      wait_word(2 + 2 * phase);
      ro_policy = 2;
      waited = 0;
      while (ro_valid !== 1'b1) begin
        @(posedge ro_clk);
        waited++;
        if (waited > 100)
          bench_error("no readout word shown");
      end
      repeat (2) @(posedge ro_clk);
      #(0.3 + ro_period * phase / RESET_PHASES);
      $display("core reset %0.2f ns after an ro_clk edge, word %08h held", 0.3 + ro_period * phase / RESET_PHASES, ro_data);
      rst_n = 0;
      core_reset_seen();
      #(clk_period);
      rst_n = 1;
      ready_after_core_reset();
      if (phase % 2 == 1)
        host_push(header(OP_READOUT, 28'h0), 1);
      repeat (20) @(posedge ro_clk);
      ro_policy = 0;
      if (phase % 2 == 0) begin
        wait_frames(2000);
        host_push(header(OP_READOUT, 28'h0), 1);
      end
    end
    host_wait();
    wait_frames(40000);

    // nothing more until the next readout, which is whole
    cycles(200);
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    for (int q = 0; q < 4; q++)
      push_random(q, 500, 20, 1);
    drain();
    check_readout();

    // reset while T2 waits on ro_ready, then nothing more
    ro_policy = 3;
    readout();
    waited = 0;
    while (ro_valid !== 1'b1 || ro_last !== 1'b1) begin
      @(posedge ro_clk);
      waited++;
      if (waited > 40000)
        bench_error("T2 never shown");
    end
    repeat (4) @(posedge ro_clk);
    core_reset_pulse(clk_period);
    ready_after_core_reset();
    repeat (20) @(posedge ro_clk);
    ro_policy = 0;
    wait_frames(2000);
    cycles(100);

    // counts in word 0 of every bank
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    for (int x = 0; x < 16; x++)
      push_aimed(0, x, 0, 5, 0);
    drain();

    // reset in test mode between two clk edges while every quadrant sends,
    // with quadrants 0 and 1 keeping the write port of bank 6 busy. With no
    // edge inside the pulse, state that lacks a reset keeps its value.
    for (int k = 0; k < 1500; k++)
      for (int q = 0; q < 2; q++) begin
        if (!random_event(q, 6, 20, s))
          bench_error("no event on bank 6");
        feed[q].push_back(s);
      end
    push_random(2, 1500, 20, 0);
    push_random(3, 1500, 20, 0);
    cycles(300);
    @(negedge clk);
    test_mode = 1;
    cycles(2);
    @(negedge clk);
    #(clk_period / 8.0);
    rst_n = 0;
    core_reset_seen();
    #(clk_period / 8.0);
    rst_n = 1;
    ready_after_core_reset();
    cycles(4);
    @(negedge clk);
    test_mode = 0;
    for (int q = 0; q < 4; q++)
      feed[q].delete();
    drain();
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    for (int q = 0; q < 4; q++)
      push_random(q, 300, 20, 1);
    drain();
    check_readout();
  endtask

  task automatic test_readout_reset();
    int waited;
    bring_up(0);
    ro_ready_percent = 80;
    ro_policy = 1;

    // cut a frame that is read while events flow
    for (int q = 0; q < 4; q++)
      push_random(q, 2500, 20, 3);
    cycles(300);
    host_push(header(OP_READOUT, 28'h0), 1);
    host_wait();
    waited = 0;
    while (frames.size() > 0 && frames[0].index < 1500) begin
      @(posedge clk);
      waited++;
      if (waited > 40000)
        bench_error("frame does not start");
    end
    @(posedge ro_clk);
    #(ro_period * 0.37);
    ro_rst_n = 0;
    ro_down = 1;
    frames.delete();

    // a readout sent meanwhile gives no frame
    cycles(20);
    readout();
    set_run(1);
    cycles(40);

    // quadrant 0 alone keeps a word waiting over the release
    wait_feeds();
    for (int k = 0; k < 100; k++) begin
      stim_t s;
      if (!random_event(0, -1, 20, s))
        bench_error("quadrant 0 cannot reach the window");
      feed[0].push_back(s);
    end
    cycles(20);
    #(clk_period * 0.41);
    ro_rst_n = 1;
    ro_policy = 0;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      if (!(ev_valid[0] && ev_ready[0] === 1'b1))
        fail($sformatf("ev0 took no event in cycle %0d after ro_rst_n rose", i + 1));
    end
    cycles(RO_SETTLE);
    ro_down = 0;
    drain();
    check_readout();

    // a readout reset with no frame, while events flow
    for (int q = 0; q < 4; q++)
      push_random(q, 1000, 20, 1);
    cycles(200);
    @(negedge ro_clk);
    ro_rst_n = 0;
    ro_down = 1;
    repeat (3) @(posedge ro_clk);
    ro_rst_n = 1;
    cycles(RO_SETTLE);
    ro_down = 0;
    drain();
    check_readout();

    // cut a frame near its end, while its trailer may wait for room
    ro_policy = 0;
    readout();
    waited = 0;
    while (frames.size() > 0 && frames[0].index < DATA_WORDS - 18) begin
      @(posedge ro_clk);
      waited++;
      if (waited > 40000)
        bench_error("frame does not reach its end");
    end
    ro_policy = 2;
    cycles(200);
    @(negedge ro_clk);
    ro_rst_n = 0;
    ro_down = 1;
    frames.delete();
    repeat (3) @(posedge ro_clk);
    ro_rst_n = 1;
    ro_policy = 0;
    cycles(RO_SETTLE);
    ro_down = 0;
    drain();
    check_readout();
  endtask

  // a start of 0 cycles is held until the test has finished
  task automatic run_mbist(int start_cycles, bit check_done_falls, logic [4+N_BANKS-1:0] expected = '0);
    int waited;
    longint started;
    @(negedge clk);
    mbist_start = 1;
    started = cycle;
    if (start_cycles > 0) begin
      cycles(start_cycles);
      @(negedge clk);
      mbist_start = 0;
    end
    if (check_done_falls) begin
      cycles(8);
      if (mbist_done !== 1'b0)
        fail("mbist_done still 1 after the next start");
    end
    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 12000) begin
        fail("mbist_done never rose");
        mbist_start = 0;
        return;
      end
    end
    $display("FIGURE mbist_cycles %0d", cycle - started);
    if (cycle - started < MARCH_CYCLES)
      fail($sformatf("mbist_done rose %0d cycles after the start, before March C- could end", cycle - started));
    if (cycle - started > MBIST_CYCLES)
      fail($sformatf("mbist_done rose %0d cycles after the start, %0d expected", cycle - started, MBIST_CYCLES));
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (mbist_done !== 1'b1)
        fail("mbist_done did not hold");
      if (mbist_fail !== expected)
        fail($sformatf("mbist_fail is %b, %b expected", mbist_fail, expected));
    end

    // the level of mbist_start after its rise starts nothing
    if (start_cycles == 0) begin
      @(negedge clk);
      mbist_start = 0;
      for (int i = 0; i < 20; i++) begin
        @(posedge clk);
        if (mbist_done !== 1'b1)
          fail("mbist_done fell when mbist_start fell");
      end
    end
  endtask

  // Word a after the first n accesses of March C-: 0 or 1 for all zeros or
  // all ones, -1 before element 0 has written it. Word a is written at access
  // a, then in each element of two operations by its second one.
  function automatic int march_word(int a, int n);
    /*verilator no_inline_task*/
    int value;
    value = -1;
    if (n > a)
      value = 0;
    if (n > 512 + 2 * a + 1)
      value = 1;
    if (n > 1536 + 2 * a + 1)
      value = 0;
    if (n > 2560 + 2 * (511 - a) + 1)
      value = 1;
    if (n > 3584 + 2 * (511 - a) + 1)
      value = 0;
    return value;
  endfunction

  // Word a of a test cut after the given cycles, -1 unless certain. Of the
  // stages around the accesses, any number may come before the first one.
  function automatic int march_cut(int a, int length);
    /*verilator no_inline_task*/
    int value;
    value = march_word(a, length);
    for (int n = length - (MBIST_CYCLES - MARCH_CYCLES); n < length; n++)
      if (march_word(a, n) != value)
        return -1;
    return value;
  endfunction

  // the map entries and bank counts that a cut test leaves
  function automatic void model_cut_test(int length);
    int value;
    int x;
    int y;
    forget_maps();
    for (int q = 0; q < 4; q++)
      for (int a = 0; a < 512; a++) begin
        value = march_cut(a, length);
        if (value >= 0)
          write_map(q, a, value ? 32'hffff_ffff : 32'h0);
      end
    for (int b = 0; b < BINS; b++) begin
      x = b % WIDTH;
      y = b / WIDTH;
      value = march_cut(8 * y + x / 2 / N_BANKS, length);
      lo[b] = value == 1 ? SATURATED : 0;
      hi[b] = value == 0 ? 0 : SATURATED;
    end
    histogram_exact = 0;
  endfunction

  // core reset in the middle of a cycle in memory test mode, which is left
  // while the reset holds
  task automatic reset_memory_test();
    #(clk_period / 4.0);
    rst_n = 0;
    core_reset_seen();
    cycles(2);
    @(negedge clk);
    mbist_start = 0;
    mbist_mode = 0;
    cycles(2);
    @(negedge clk);
    rst_n = 1;
    ready_after_core_reset();
    cycles(RO_SETTLE);
  endtask

  // March C- cut by a core reset after the given cycles. The SRAMs keep what
  // it wrote: the bank words are read in a frame, and every map entry that
  // is certain is read by one event, whose bin shows an offset of 0 or -1.
  task automatic cut_mbist(int length);
    longint started;
    int entries;
    @(negedge clk);
    mbist_mode = 1;
    cycles(4);
    @(negedge clk);
    mbist_start = 1;
    started = cycle;
    while (cycle < started + length)
      @(negedge clk);
    reset_memory_test();
    model_cut_test(length);
    check_readout();

    clear();
    set_window(CENTRE_OX, CENTRE_OY);
    set_run(1);
    entries = 0;
    for (int q = 0; q < 4; q++)
      foreach (known_list[q][i]) begin
        push_entry(q, known_list[q][i], 1);
        entries++;
      end
    $display("test cut after %0d cycles: %0d map entries read", length, entries);
    drain();
    check_readout();
  endtask

  task automatic test_mbist();
    logic [31:0] entries [$];
    stim_t held [4];
    bring_up(0);
    for (int q = 0; q < 4; q++)
      push_random(q, 300, 20, 0);
    drain();

    // an event and a CLEAR wait on the streams over the test, with run at 0
    // because the test leaves the map unknown
    for (int q = 0; q < 4; q++) begin
      stim_t s;
      if (!random_event(q, -1, 0, s))
        bench_error("no event to hold over the memory test");
      held[q] = s;
    end
    set_run(0);
    @(negedge clk);
    mbist_mode = 1;
    cycles(4);
    for (int q = 0; q < 4; q++)
      feed[q].push_back(held[q]);
    host_push(header(OP_CLEAR, 28'h0), 1);
    run_mbist(0, 0);
    run_mbist(1, 1);
    forget_maps();
    for (int b = 0; b < BINS; b++) begin
      lo[b] = 0;
      hi[b] = SATURATED;
    end
    if (frames.size() > 0)
      fail("frame expected during memory test");
    @(negedge clk);
    mbist_mode = 0;
    cycles(8);
    if (mbist_done !== 1'b0)
      fail("mbist_done still 1 after mbist_mode fell");

    // the clear held over the test runs now, then a small map and a frame
    host_wait();
    for (int q = 0; q < 4; q++) begin
      for (int a = 0; a < 512; a += 37) begin
        entries.delete();
        entries.push_back(linear_entry(a));
        push_map(q, a, entries);
      end
    end
    host_wait();
    set_run(1);
    for (int q = 0; q < 4; q++)
      push_random(q, 300, 0, 0);
    drain();
    check_readout();

    // a core reset after the test has ended clears its results at once
    @(negedge clk);
    mbist_mode = 1;
    cycles(4);
    run_mbist(1, 0);
    @(negedge clk);
    reset_memory_test();

    // tests cut in element 2 (up r1 w0) and in element 4 (down r1 w0)
    cut_mbist(1880);
    cut_mbist(4400);
  endtask

  // Read data bits forced in the SRAM models by the fault bench's bind module,
  // in every SRAM or in the one that +fault_sram names. The main bench cannot
  // force them, so run alone this test fails with the fault unseen.
  task automatic test_mbist_fault();
    int sram;
    int value;
    sram = -1;
    void'($value$plusargs("fault_sram=%d", sram));
    if (!$value$plusargs("fault_value=%d", value) || value < 0 || value > 1)
      bench_error("the run needs +fault_value=0 or +fault_value=1");
    if (sram < -1 || sram >= 4 + N_BANKS)
      bench_error($sformatf("+fault_sram=%0d names no SRAM", sram));
    fault_bits = sram < 0 ? '1 : (4 + N_BANKS)'(1) << sram;
    release_resets();

    // each faulty SRAM, and only those, fails, and a second start fails again
    @(negedge clk);
    mbist_mode = 1;
    cycles(4);
    run_mbist(1, 0, fault_bits);
    run_mbist(0, 1, fault_bits);

    // a core reset clears the fail bits at once
    @(negedge clk);
    reset_memory_test();
  endtask

  task automatic test_host_errors();
    logic [31:0] entries [$];
    int expected_errors;
    bring_up(0);
    for (int q = 0; q < 4; q++)
      push_random(q, 300, 20, 1);
    drain();

    // bad opcodes, one word and several
    host_push(header(4'h0, 28'h0), 1);
    host_push(header(4'h7, 28'hfff_ffff), 0, 2);
    host_push(header(OP_CLEAR, 28'h0), 0);
    host_push(header(OP_READOUT, 28'h0), 1, 1);
    host_push(header(4'hf, 28'h555_5555), 1);
    host_push(header(OP_START, 28'hfff_fff1), 1);

    // one-word commands without host_last do not run
    host_push(header(OP_START, 28'h0), 0);
    host_push(header(OP_CLEAR, 28'h0), 1);
    host_push(header(OP_WINDOW, 28'h0), 0, 3);
    host_push(32'h0, 0);
    host_push(32'h0, 1);
    host_push(header(OP_MODE, 28'h1), 0);
    host_push(header(OP_MODE, 28'h1), 1);
    host_push(header(OP_READOUT, 28'h0), 0);
    host_push(header(OP_READOUT, 28'h0), 1);
    host_push(header(OP_CLEAR, 28'h0), 0);
    host_push(header(OP_START, 28'h0), 1);
    host_wait();

    // short map: the entries that came stay
    host_push(map_header(1, 40, 4) | 32'h0200_fe00, 0);
    host_push(mirrored_entry(40), 0);
    host_push(mirrored_entry(41), 1);
    // map header alone
    host_push(map_header(2, 50, 3), 1);
    // long map whose extra words look like commands
    host_push(map_header(3, 60, 2), 0);
    host_push(mirrored_entry(60), 0, 2);
    host_push(mirrored_entry(61), 0);
    host_push(header(OP_CLEAR, 28'h0), 0);
    host_push(header(OP_READOUT, 28'h0), 0);
    host_push(header(OP_START, 28'h0), 1);
    // a map that wraps past the last entry
    entries.delete();
    for (int a = 510; a < 514; a++)
      entries.push_back(mirrored_entry(a % 512));
    push_map(0, 510, entries, 2);
    // valid commands with junk in the bits that no field names
    host_push(header(OP_MODE, 28'hbad_cafe), 1);
    host_push(header(OP_START, 28'h7ff_fff1), 1);
    host_wait();
    expected_errors = errors;

    cycles(MAP_LAG + 4);
    for (int a = 40; a < 44; a++)
      push_entry(1, a, 5);
    for (int a = 50; a < 53; a++)
      push_entry(2, a, 5);
    for (int a = 60; a < 64; a++)
      push_entry(3, a, 5);
    for (int a = 509; a < 515; a++)
      push_entry(0, a % 512, 5);
    for (int q = 0; q < 4; q++)
      push_random(q, 600, 0, 1);
    drain();
    check_readout();
    if (expected_errors != 11)
      bench_error($sformatf("model counted %0d packet errors, the run sends 11", expected_errors));

    // a window elsewhere and a readout with junk in its header
    host_push(header(OP_START, 28'h0), 1);
    host_push(header(OP_CLEAR, 28'h0), 1);
    host_push(header(OP_WINDOW, {14'd8800, 14'd12000}), 1);
    host_push(header(OP_START, 28'h1), 1);
    host_wait();
    push_random(3, 500, 20, 0);
    for (int q = 0; q < 3; q++)
      push_stray(q, 200);
    drain();

    // the packet error count saturates
    for (int i = 0; i < 65540; i++)
      host_push(header(4'h0, 28'h0), 1);
    host_wait();
    host_push(header(OP_READOUT, 28'hfed_cba9), 1);
    host_wait();
    wait_frames(40000);
  endtask

  // patches swept across the central pixel, ring samples included
  function automatic logic [249:0] swept_patch(int k);
    /*verilator no_inline_task*/
    logic [249:0] patch;
    int step_x;
    int step_y;
    patch = '0;
    step_x = k % 40;
    step_y = (k / 40) % 24;
    patch = put(patch, 2, 2, 512);
    patch = put(patch, 2, 1, step_x < 20 ? 512 - 26 * step_x : 0);
    patch = put(patch, 2, 3, step_x >= 20 ? 26 * (step_x - 20) : 0);
    patch = put(patch, 1, 2, step_y < 12 ? 512 - 43 * step_y : 0);
    patch = put(patch, 3, 2, step_y >= 12 ? 43 * (step_y - 12) : 0);
    if (k % 3 == 1)
      patch = put(patch, 2, 4, 17 * (k % 23));
    if (k % 5 == 2)
      patch = put(patch, 0, 1, 31 * (k % 29));
    return patch;
  endfunction

  function automatic void push_sweep(int q, int col, int row);
    stim_t s;
    s.gap = 0;
    s.col = col;
    s.row = row;
    for (int k = 0; k < 960; k++) begin
      s.patch = swept_patch(k);
      feed[q].push_back(s);
    end
    // Q stays 1024, so every bin offset, the clamps included, falls on an integer
    for (int k = 0; k <= 32; k++)
      for (int offset = -1; offset <= 1; offset++) begin
        int shift;
        shift = 32 * k - 512 + offset;
        s.patch = put('0, 1, 2, 100);
        s.patch = put(s.patch, 3, 2, 100);
        s.patch = put(s.patch, 2, 1, shift < 0 ? -shift : 0);
        s.patch = put(s.patch, 2, 3, shift > 0 ? shift : 0);
        s.patch = put(s.patch, 2, 2, 824 - (shift < 0 ? -shift : shift));
        feed[q].push_back(s);
      end
    for (int k = 0; k <= 16; k++)
      for (int offset = -1; offset <= 1; offset++) begin
        int shift;
        shift = 64 * k - 512 + offset;
        s.patch = put('0, 2, 1, 100);
        s.patch = put(s.patch, 2, 3, 100);
        s.patch = put(s.patch, 1, 2, shift < 0 ? -shift : 0);
        s.patch = put(s.patch, 3, 2, shift > 0 ? shift : 0);
        s.patch = put(s.patch, 2, 2, 824 - (shift < 0 ? -shift : shift));
        feed[q].push_back(s);
      end
    s.patch = '0;
    feed[q].push_back(s);
    s.patch = put('0, 0, 0, 1023);
    feed[q].push_back(s);
    s.patch = put('0, 4, 4, 1023);
    feed[q].push_back(s);
    s.patch = '1;
    feed[q].push_back(s);
    for (int k = 0; k < 200; k++) begin
      s.patch = add_noise('0, 1023);
      feed[q].push_back(s);
    end
  endfunction

  // event of quadrant q at a pixel through edge entry e, which the model
  // must place on bin (x, y), or drop when x is -1
  function automatic void push_edge(int q, int col, int row, int e, int count, int x, int y);
    stim_t s;
    int o;
    s.gap = 0;
    s.col = col;
    s.row = row;
    s.patch = spot(EDGE_BASE / 16, e);
    o = outcome_now(q, s);
    if (o != (x < 0 ? OUT_DROPPED : y * WIDTH + x))
      bench_error($sformatf("edge event of quadrant %0d at (%0d, %0d) gives %0d", q, col, row, o));
    repeat (count)
      feed[q].push_back(s);
  endfunction

  task automatic test_subpixel();
    logic [31:0] entries [$];
    int col [4];
    int row [4];
    bring_up(2);
    for (int q = 0; q < 4; q++) begin
      // centre pixel of the quadrant's part of the window
      col[q] = (64 * (CENTRE_OX + (q % 2 ? 3 * WIDTH / 4 : WIDTH / 4)) - QUADRANT_SPAN * (q % 2)) / 256;
      row[q] = (64 * (CENTRE_OY + (q / 2 ? 3 * HEIGHT / 4 : HEIGHT / 4)) - QUADRANT_SPAN * (q / 2)) / 256;
    end
    for (int m = 0; m < 2; m++) begin
      set_mode(m[0]);
      cycles(MODE_LAG + 8);
      for (int q = 0; q < 4; q++)
        push_sweep(q, col[q], row[q]);
      drain();
      check_readout();
      clear();
    end

    // offsets of +1 pixel past column and row 2047, and -32768 at column and row 0
    set_mode(0);
    cycles(MODE_LAG + 8);
    entries.push_back({16'sd256, 16'sd256});
    entries.push_back({16'sd0, 16'sd256});
    entries.push_back({16'sd256, 16'sd0});
    entries.push_back({16'h8000, 16'h8000});
    entries.push_back({16'sd0, 16'h8000});
    entries.push_back({16'h8000, 16'sd0});
    entries.push_back({16'h7fff, 16'h7fff});
    entries.push_back({16'sd0, 16'sd0});
    for (int q = 0; q < 4; q++)
      push_map(q, EDGE_BASE, entries);
    host_wait();
    cycles(MAP_LAG + 4);

    // sensor centre: column and row 2048 of quadrant 0 lie inside
    set_window(CENTRE_OX, CENTRE_OY);
    push_edge(0, 2047, 2047, 0, 3, 64, 32);
    push_edge(0, 2047, 2045, 1, 4, 64, 20);
    push_edge(0, 2045, 2047, 2, 5, 52, 32);
    push_edge(0, 2047, 2047, 6, 2, -1, 0);
    push_edge(1, 0, 2047, 0, 6, 68, 32);
    push_edge(2, 2047, 0, 0, 7, 64, 36);
    push_edge(3, 2047, 2047, 0, 2, -1, 0);
    drain();

    // origin 0: column and row 4096 are far outside, and must not wrap to 0
    set_window(0, 0);
    push_edge(1, 2047, 5, 0, 3, -1, 0);
    push_edge(2, 5, 2047, 0, 4, -1, 0);
    push_edge(3, 2047, 2047, 0, 5, -1, 0);
    push_edge(0, 0, 5, 4, 2, -1, 0);
    push_edge(0, 5, 0, 5, 3, -1, 0);
    push_edge(0, 0, 0, 3, 2, -1, 0);
    push_edge(0, 3, 3, 7, 6, 12, 12);
    drain();

    // a window at the top of the origin range reaches column and row 4096
    set_window(16384 - 70, 16384 - 40);
    push_edge(3, 2047, 2047, 0, 3, 70, 40);
    push_edge(3, 2047, 2045, 1, 4, 70, 28);
    push_edge(3, 2045, 2047, 2, 5, 58, 40);
    push_edge(1, 2047, 2047, 0, 2, -1, 0);
    push_edge(3, 2047, 2047, 6, 2, -1, 0);
    drain();

    // -32768 at column or row 0 of quadrants 1 to 3 reaches back across the origin
    set_window(7680 - 74, 7680 - 42);
    push_edge(3, 0, 0, 3, 3, 74, 42);
    push_edge(1, 0, 1916, 4, 4, 74, 26);
    push_edge(2, 1910, 0, 5, 5, 34, 42);
    push_edge(0, 0, 0, 3, 2, -1, 0);
    drain();
    check_readout();
  endtask

  initial begin
    clk_period = 8.70;
    ro_period = 12.5;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "peak_workload";
    void'($urandom(test_name.len() * 7919 + 17));

    cycle = 0;
    failures = 0;
    checks_on = 0;
    rst_n = 0;
    ro_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    mbist_mode = 0;
    mbist_start = 0;
    host_valid = 0;
    host_data = '0;
    host_last = 0;
    host_fired = 0;
    host_gap = 0;
    host_accepted = 0;
    host_stall = 0;
    host_stall_max = 0;
    watch_stream = 0;
    stream_gaps = 0;
    ro_ready = 1;
    ro_policy = 0;
    ro_ready_percent = 100;
    ro_tick = 0;
    ro_hold = 0;
    ro_held_data = '0;
    ro_held_last = 0;
    ro_words = 0;
    measure_from = 0;
    measure_to = 0;
    measure_events = 0;
    measure_mask = 0;
    mbist_mode_cycles = 0;
    mbist_off_cycles = 0;
    fault_bits = '0;
    for (int q = 0; q < 4; q++) begin
      ev_valid[q] = 0;
      ev_patch[q] = '0;
      ev_col[q] = '0;
      ev_row[q] = '0;
      fired[q] = 0;
      pause[q] = 0;
      ev_accepted[q] = 0;
      hold_mark[q] = 0;
      shown_stim[q] = gap_stim();
      for (int a = 0; a < 512; a++) begin
        map_now[q][a] = '0;
        map_prev[q][a] = '0;
        map_change[q][a] = -1000;
      end
    end
    forget_maps();
    run = 0;
    mode3x3 = 0;
    mode_prev = 0;
    mode_change = -1000;
    ox = 0;
    oy = 0;
    errors = 0;
    for (int b = 0; b < BINS; b++) begin
      lo[b] = 0;
      hi[b] = SATURATED;
    end
    clear_counters();
    histogram_exact = 0;
    ro_down = 0;
    host_state = 0;
    map_quadrant = 0;
    map_address_next = 0;
    map_left = 0;

    if ($bits(mbist_fail) != 4 + N_BANKS)
      bench_error($sformatf("mbist_fail is %0d bits, %0d expected", $bits(mbist_fail), 4 + N_BANKS));
    if ($bits(scan_in) != 16 + TOP_CHAINS || $bits(scan_out) != 16 + TOP_CHAINS)
      bench_error($sformatf("scan_in is %0d bits, %0d expected", $bits(scan_in), 16 + TOP_CHAINS));

    $display("test %s, clk %0.2f ns, ro_clk %0.2f ns", test_name, clk_period, ro_period);
    case (test_name)
      "peak_workload": test_peak_workload();
      "uniform": test_uniform();
      "collisions": test_collisions();
      "one_bank": test_one_bank();
      "map_while_running": test_map_while_running();
      "readout_backpressure": test_readout_backpressure();
      "back_to_back": test_back_to_back();
      "core_reset": test_core_reset();
      "readout_reset": test_readout_reset();
      "mbist": test_mbist();
      "host_errors": test_host_errors();
      "mbist_fault": test_mbist_fault();
      "subpixel": test_subpixel();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (frames.size() > 0)
      fail($sformatf("%0d frames never arrived", frames.size()));
    $display("events %0d %0d %0d %0d, host words %0d, readout words %0d, cycles %0d",
             ev_accepted[0], ev_accepted[1], ev_accepted[2], ev_accepted[3], host_accepted, ro_words, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
