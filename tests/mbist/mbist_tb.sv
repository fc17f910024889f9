`timescale 1ns/10ps

// SRAM macros, by mbist_fail bit
`ifdef MBIST_RTL
`define SRAM0 dut.u_quad0.u_map_sram.u_macro
`define SRAM1 dut.u_quad1.u_map_sram.u_macro
`define SRAM2 dut.u_quad2.u_map_sram.u_macro
`define SRAM3 dut.u_quad3.u_map_sram.u_macro
`define SRAM4 dut.u_accum.g_bank[0].u_bank.u_sram.u_macro
`define SRAM5 dut.u_accum.g_bank[1].u_bank.u_sram.u_macro
`define SRAM6 dut.u_accum.g_bank[2].u_bank.u_sram.u_macro
`define SRAM7 dut.u_accum.g_bank[3].u_bank.u_sram.u_macro
`define SRAM8 dut.u_accum.g_bank[4].u_bank.u_sram.u_macro
`define SRAM9 dut.u_accum.g_bank[5].u_bank.u_sram.u_macro
`define SRAM10 dut.u_accum.g_bank[6].u_bank.u_sram.u_macro
`define SRAM11 dut.u_accum.g_bank[7].u_bank.u_sram.u_macro
`else
`define SRAM0 dut.u_quad0.\u_map_sram.u_macro
`define SRAM1 dut.u_quad1.\u_map_sram.u_macro
`define SRAM2 dut.u_quad2.\u_map_sram.u_macro
`define SRAM3 dut.u_quad3.\u_map_sram.u_macro
`define SRAM4 dut.\u_accum.g_bank[0].u_bank.u_sram.u_macro
`define SRAM5 dut.\u_accum.g_bank[1].u_bank.u_sram.u_macro
`define SRAM6 dut.\u_accum.g_bank[2].u_bank.u_sram.u_macro
`define SRAM7 dut.\u_accum.g_bank[3].u_bank.u_sram.u_macro
`define SRAM8 dut.\u_accum.g_bank[4].u_bank.u_sram.u_macro
`define SRAM9 dut.\u_accum.g_bank[5].u_bank.u_sram.u_macro
`define SRAM10 dut.\u_accum.g_bank[6].u_bank.u_sram.u_macro
`define SRAM11 dut.\u_accum.g_bank[7].u_bank.u_sram.u_macro
`endif

// The map SRAM is read and written on port A, the bank SRAM read on port A
// and written on port B.
`define PROBE(instance, label, sram, write_port) \
  mbist_probe #(.NAME(label)) instance ( \
    .counting      (counting), \
    .read_clock    (sram .A_BIST_CLK), \
    .read_access   (sram .A_BIST_EN & sram .A_BIST_MEN & sram .A_BIST_REN & ~sram .A_BIST_WEN), \
    .read_address  (sram .A_BIST_ADDR), \
    .write_clock   (sram .write_port``_BIST_CLK), \
    .write_access  (sram .write_port``_BIST_EN & sram .write_port``_BIST_MEN & sram .write_port``_BIST_WEN), \
    .write_address (sram .write_port``_BIST_ADDR) \
  );

// a read data bit of one macro held at fault_value
`define STUCK(sram, port, core, register) \
  force sram .port``_DOUT = (sram .core.register & ~fault_mask) | ({32{fault_value}} & fault_mask)

module mbist_tb;

  localparam real RO_PERIOD = 12.5;
  localparam int SRAMS = 12;
  localparam int RESET_CYCLES = 12;

  // March C- reads and writes every word five times each, one access a cycle
  localparam int PER_WORD = 5;
  localparam int MARCH_CYCLES = 2 * PER_WORD * 512;

  // From mbist_start to mbist_done: the top's request register, the
  // controller's start register and its first access take three edges, and
  // the last read's data, compare, done and the top's two result registers
  // take five.
  localparam int LATENCY = 8;
  localparam int HOLD_CYCLES = 20;

  logic clk = 0;
  logic ro_clk = 0;
  logic rst_n = 0;
  logic ro_rst_n = 0;
  logic mbist_mode = 0;
  logic mbist_start = 0;
  logic counting = 0;
  logic checking = 0;

  wire mbist_done;
  wire [SRAMS-1:0] mbist_fail;

  // clk period in ns, +period_ns= for a speed grade
  real clk_period = 8.7;

  int errors = 0;
  longint cycle = 0;
  int cycle_limit;
  int fault_sram = -1;
  int fault_bit = 0;
  string fault_port = "a";
  logic fault_value = 1'b1;
  logic [31:0] fault_mask = '0;
  logic [SRAMS-1:0] expected = '0;
  logic [SRAMS-1:0] seen = '0;
  longint first_seen [SRAMS];

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0)
      $fatal(1, "period_ns=%f is not a period", clk_period);
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(RO_PERIOD / 2) ro_clk = ~ro_clk;
  always @(posedge clk) cycle++;

  cep_top dut (
    .clk(clk), .rst_n(rst_n), .ro_clk(ro_clk), .ro_rst_n(ro_rst_n),
    .ev0_valid(1'b0), .ev0_patch('0), .ev0_col('0), .ev0_row('0), .ev0_ready(),
    .ev1_valid(1'b0), .ev1_patch('0), .ev1_col('0), .ev1_row('0), .ev1_ready(),
    .ev2_valid(1'b0), .ev2_patch('0), .ev2_col('0), .ev2_row('0), .ev2_ready(),
    .ev3_valid(1'b0), .ev3_patch('0), .ev3_col('0), .ev3_row('0), .ev3_ready(),
    .host_valid(1'b0), .host_data('0), .host_last(1'b0), .host_ready(),
    .ro_ready(1'b1), .ro_valid(), .ro_data(), .ro_last(),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .mbist_mode(mbist_mode), .mbist_start(mbist_start), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  `PROBE(u_probe0, "map 0", `SRAM0, A)
  `PROBE(u_probe1, "map 1", `SRAM1, A)
  `PROBE(u_probe2, "map 2", `SRAM2, A)
  `PROBE(u_probe3, "map 3", `SRAM3, A)
  `PROBE(u_probe4, "bank 0", `SRAM4, B)
  `PROBE(u_probe5, "bank 1", `SRAM5, B)
  `PROBE(u_probe6, "bank 2", `SRAM6, B)
  `PROBE(u_probe7, "bank 3", `SRAM7, B)
  `PROBE(u_probe8, "bank 4", `SRAM8, B)
  `PROBE(u_probe9, "bank 5", `SRAM9, B)
  `PROBE(u_probe10, "bank 6", `SRAM10, B)
  `PROBE(u_probe11, "bank 7", `SRAM11, B)

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // fail bits are known from reset on, and only a faulted SRAM's may rise
  always @(negedge clk) if (checking) begin
    if ($isunknown(mbist_fail) || $isunknown(mbist_done))
      error($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    for (int i = 0; i < SRAMS; i++)
      if (mbist_fail[i] === 1'b1 && !seen[i]) begin
        seen[i] = 1'b1;
        first_seen[i] = cycle;
        if (!expected[i])
          error($sformatf("mbist_fail[%0d] rose with no fault injected there", i));
      end
  end

  task automatic inject();
    if (fault_sram < 0 || fault_sram >= SRAMS || fault_bit < 0 || fault_bit > 31)
      $fatal(1, "fault at SRAM %0d bit %0d is outside the design", fault_sram, fault_bit);
    if (fault_port != "a" && (fault_port != "b" || fault_sram < 4))
      $fatal(1, "SRAM %0d has no read port %s", fault_sram, fault_port);
    fault_mask = 32'd1 << fault_bit;
    expected[fault_sram] = 1'b1;
    if (fault_port == "a") begin
      case (fault_sram)
        0: `STUCK(`SRAM0, A, i_SRAM_1P_behavioral_bm_bist, dr_r);
        1: `STUCK(`SRAM1, A, i_SRAM_1P_behavioral_bm_bist, dr_r);
        2: `STUCK(`SRAM2, A, i_SRAM_1P_behavioral_bm_bist, dr_r);
        3: `STUCK(`SRAM3, A, i_SRAM_1P_behavioral_bm_bist, dr_r);
        4: `STUCK(`SRAM4, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        5: `STUCK(`SRAM5, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        6: `STUCK(`SRAM6, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        7: `STUCK(`SRAM7, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        8: `STUCK(`SRAM8, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        9: `STUCK(`SRAM9, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        10: `STUCK(`SRAM10, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
        11: `STUCK(`SRAM11, A, i_SRAM_2P_behavioral_bm_bist, dr_a_r);
      endcase
    end else begin
      case (fault_sram)
        4: `STUCK(`SRAM4, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        5: `STUCK(`SRAM5, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        6: `STUCK(`SRAM6, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        7: `STUCK(`SRAM7, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        8: `STUCK(`SRAM8, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        9: `STUCK(`SRAM9, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        10: `STUCK(`SRAM10, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
        11: `STUCK(`SRAM11, B, i_SRAM_2P_behavioral_bm_bist, dr_b_r);
      endcase
    end
    $display("fault: SRAM %0d, port %s read data bit %0d stuck at %b", fault_sram, fault_port, fault_bit, fault_value);
  endtask

  function automatic int report_probes();
    int uneven = 0;
    uneven += u_probe0.report(PER_WORD);
    uneven += u_probe1.report(PER_WORD);
    uneven += u_probe2.report(PER_WORD);
    uneven += u_probe3.report(PER_WORD);
    uneven += u_probe4.report(PER_WORD);
    uneven += u_probe5.report(PER_WORD);
    uneven += u_probe6.report(PER_WORD);
    uneven += u_probe7.report(PER_WORD);
    uneven += u_probe8.report(PER_WORD);
    uneven += u_probe9.report(PER_WORD);
    uneven += u_probe10.report(PER_WORD);
    uneven += u_probe11.report(PER_WORD);
    return uneven;
  endfunction

  initial begin
    longint started;
    longint finished;
    int uneven;
    int value;
    $timeformat(-9, 1, " ns", 0);

    cycle_limit = MARCH_CYCLES + LATENCY;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if ($value$plusargs("fault_sram=%d", fault_sram)) begin
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_port=%s", fault_port));
      if ($value$plusargs("fault_value=%d", value)) begin
        if (value != 0 && value != 1)
          $fatal(1, "fault value %0d is not a bit", value);
        fault_value = value[0];
      end
      inject();
    end

    // reset, then memory test mode
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge ro_clk) ro_rst_n = 1;
    @(negedge clk) rst_n = 1;
    checking = 1;
    repeat (8) @(posedge clk);
    @(negedge clk) mbist_mode = 1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (mbist_done !== 1'b0)
      error($sformatf("mbist_done is %b before the start", mbist_done));

    // one start, held until done
    mbist_start = 1;
    counting = 1;
    started = cycle;
    while (mbist_done !== 1'b1 && cycle - started < 2 * cycle_limit)
      @(negedge clk);
    finished = cycle;
    counting = 0;
    if (mbist_done !== 1'b1)
      error($sformatf("mbist_done did not rise in %0d cycles", finished - started));
    $display("FIGURE mbist_cycles %0d", finished - started);
    $display("FIGURE mbist_us %.2f", (finished - started) * clk_period / 1000.0);
    if (finished - started < MARCH_CYCLES)
      error($sformatf("mbist_done rose after %0d cycles, before March C- could end", finished - started));
    if (finished - started > cycle_limit)
      error($sformatf("mbist_done rose after %0d cycles, limit %0d", finished - started, cycle_limit));

    // results hold, also after mbist_start falls
    $display("mbist_fail %b at mbist_done, %b expected", mbist_fail, expected);
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      if (mbist_done !== 1'b1) begin
        error($sformatf("mbist_done fell to %b", mbist_done));
        break;
      end
      if (mbist_fail !== expected) begin
        error($sformatf("mbist_fail is %b, %b expected", mbist_fail, expected));
        break;
      end
      @(negedge clk);
      if (i == HOLD_CYCLES / 2)
        mbist_start = 0;
    end
    for (int i = 0; i < SRAMS; i++)
      if (expected[i] && !seen[i])
        error($sformatf("the fault in SRAM %0d was not seen, mbist_fail[%0d] stayed 0", i, i));
      else if (expected[i])
        $display("fault seen: mbist_fail[%0d] rose %0d cycles after the start", i, first_seen[i] - started);

    // every word of every SRAM was read and written five times at its pins
    uneven = report_probes();
    if (uneven != 0)
      error($sformatf("%0d SRAMs not swept as March C- sweeps them", uneven));

    // leaving the mode clears the results
    @(negedge clk) mbist_mode = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== '0)
      error($sformatf("mbist_done %b, mbist_fail %b after mbist_mode fell", mbist_done, mbist_fail));

    if (errors != 0)
      $error("memory test failed: %0d errors", errors);
    else
      $display("bench passed: mbist_done after %0d cycles, mbist_fail %b as expected", finished - started, expected);
    $finish;
  end

endmodule
