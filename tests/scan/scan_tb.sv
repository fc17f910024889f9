`timescale 1ns/10ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 29;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 40.0;
  localparam int MARKER = 4;
  localparam int INDEX_BITS = 5;
  localparam int HEAD = MARKER + 2 * INDEX_BITS + 1;

  logic clk = 0;
  logic ro_clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int clock_of [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int window_of [CHAINS];
  int errors = 0;

`ifdef SCAN_TOP
  cep_top dut (
    .clk(clk), .rst_n(1'b1), .ro_clk(ro_clk), .ro_rst_n(1'b1),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .mbist_mode(1'b0), .mbist_start(1'b0),
    .ev0_valid(1'b0), .ev0_patch('0), .ev0_col('0), .ev0_row('0), .ev0_ready(),
    .ev1_valid(1'b0), .ev1_patch('0), .ev1_col('0), .ev1_row('0), .ev1_ready(),
    .ev2_valid(1'b0), .ev2_patch('0), .ev2_col('0), .ev2_row('0), .ev2_ready(),
    .ev3_valid(1'b0), .ev3_patch('0), .ev3_col('0), .ev3_row('0), .ev3_ready(),
    .host_valid(1'b0), .host_data('0), .host_last(1'b0), .host_ready(),
    .ro_ready(1'b0), .ro_valid(), .ro_data(), .ro_last(),
    .mbist_done(), .mbist_fail()
  );
`else
  cep_quad dut (
    .clk(clk), .rst_n(1'b1),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .mbist_mode(1'b0), .mbist_start(1'b0), .mbist_done(), .mbist_fail(),
    .cfg_mode3x3(1'b0),
    .ev_valid(1'b0), .ev_patch('0), .ev_col('0), .ev_row('0), .ev_ready(),
    .map_valid(1'b0), .map_addr('0), .map_data('0), .map_ready(),
    .pos_valid(), .pos_ready(1'b0), .pos_x(), .pos_y()
  );
`endif

  // marker 1110, the chain index in Manchester code, a 0, then 0011 repeated.
  // No run of three ones follows the marker, so any shift of the stream is seen.
  function automatic logic pattern(int chain, int n);
    int bit_index;
    if (n < MARKER)
      return n != MARKER - 1;
    if (n < MARKER + 2 * INDEX_BITS) begin
      bit_index = INDEX_BITS - 1 - (n - MARKER) / 2;
      return chain[bit_index] ^ ((n - MARKER) % 2);
    end
    if (n < HEAD)
      return 1'b0;
    return ((n - HEAD) / 2) % 2;
  endfunction

  task automatic flush(int group);
    int longest = 0;
    int cycles;
    int window;
    logic expected;
    for (int i = 0; i < CHAINS; i++)
      if (clock_of[i] == group && length[i] > longest)
        longest = length[i];
    if (longest == 0)
      return;

    // every flop of the longest chain sees the whole stream
    window = longest + HEAD;
    cycles = longest + window;
    for (int i = 0; i < CHAINS; i++)
      if (clock_of[i] == group)
        window_of[i] = window;
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern(i, n);
      #(PERIOD * 3 / 8);
      for (int i = 0; i < CHAINS; i++) begin
        if (clock_of[i] != group || n < length[i] || n >= length[i] + window)
          continue;
        expected = pattern(i, n - length[i]);
        checked[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] < 4)
            $display("chain %0d: cycle %0d: scan_out %b, expected %b", i, n, scan_out[i], expected);
          mismatches[i]++;
        end
      end
      #(PERIOD / 8);
      if (group == 0) clk = 1; else ro_clk = 1;
      #(PERIOD / 2);
      if (group == 0) clk = 0; else ro_clk = 0;
    end
    $display("%s: %0d shift cycles, window %0d, ended at %0t", group == 0 ? "clk" : "ro_clk", cycles, window, $time);
  endtask

  initial begin
    string chain_file;
    int handle, chain, value, clock, count;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE");
    handle = $fopen(chain_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", chain_file);
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      clock_of[i] = -1;
    end
    count = 0;
    while ($fscanf(handle, "%d %d %d", chain, value, clock) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "chain %0d out of range", chain);
      length[chain] = value;
      clock_of[chain] = clock;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS)
      $fatal(1, "%0d chains in %s, expected %0d", count, chain_file, CHAINS);

    $timeformat(-9, 0, " ns", 0);
    #(PERIOD);
    flush(0);
    flush(1);

    $display("chain  length   clock  checked  mismatches");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %6d  %6s  %7d  %10d", i, length[i], clock_of[i] == 1 ? "ro_clk" : "clk", checked[i], mismatches[i]);
      if (length[i] == 0 || checked[i] != window_of[i] || mismatches[i] != 0)
        errors++;
    end
    if (errors != 0)
      $error("scan flush failed on %0d of %0d chains", errors, CHAINS);
    else
      $display("scan flush passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
