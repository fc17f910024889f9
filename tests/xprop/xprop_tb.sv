`timescale 1ns/10ps

module xprop_tb;

  localparam real RO_PERIOD = 12.5;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_IN_RESET = 4;
  localparam int RUN_CYCLES = 400;

  logic clk = 0;
  logic ro_clk = 0;
  logic rst_n = 0;
  logic ro_rst_n = 0;
  logic checking = 0;

  // clk period in ns, +period_ns= for a speed grade
  real clk_period = 8.7;

  int failures = 0;
  int samples = 0;
  int data_samples = 0;
  int data_unknown = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0)
      $fatal(1, "period_ns=%f is not a period", clk_period);
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(RO_PERIOD / 2) ro_clk = ~ro_clk;

  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (failures < 20)
        $display("%0t: %s is %0b", $time, name, value);
      failures++;
    end
  endtask

  // data may be unknown only while its valid is 0
  task automatic check_data(string name, logic valid, logic [63:0] value);
    data_samples++;
    if (valid !== 1'b1) begin
      if ($isunknown(value))
        data_unknown++;
    end else
      check(name, value);
  endtask

`ifdef XPROP_TOP
  localparam int CHAINS = 29;

  wire ev0_ready, ev1_ready, ev2_ready, ev3_ready, host_ready;
  wire ro_valid, ro_last, mbist_done;
  wire [31:0] ro_data;
  wire [11:0] mbist_fail;
  wire [CHAINS-1:0] scan_out;

  cep_top dut (
    .clk(clk), .rst_n(rst_n), .ro_clk(ro_clk), .ro_rst_n(ro_rst_n),
    .ev0_valid(1'b0), .ev0_patch('0), .ev0_col('0), .ev0_row('0), .ev0_ready(ev0_ready),
    .ev1_valid(1'b0), .ev1_patch('0), .ev1_col('0), .ev1_row('0), .ev1_ready(ev1_ready),
    .ev2_valid(1'b0), .ev2_patch('0), .ev2_col('0), .ev2_row('0), .ev2_ready(ev2_ready),
    .ev3_valid(1'b0), .ev3_patch('0), .ev3_col('0), .ev3_row('0), .ev3_ready(ev3_ready),
    .host_valid(1'b0), .host_data('0), .host_last(1'b0), .host_ready(host_ready),
    .ro_ready(1'b1), .ro_valid(ro_valid), .ro_data(ro_data), .ro_last(ro_last),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .mbist_mode(1'b0), .mbist_start(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  always @(negedge clk) if (checking) begin
    samples++;
    check("ev0_ready", ev0_ready);
    check("ev1_ready", ev1_ready);
    check("ev2_ready", ev2_ready);
    check("ev3_ready", ev3_ready);
    check("host_ready", host_ready);
    check("mbist_done", mbist_done);
    check("mbist_fail", mbist_fail);
    check("scan_out", scan_out);
  end

  always @(negedge ro_clk) if (checking) begin
    check("ro_valid", ro_valid);
    check("ro_last", ro_last);
    check_data("ro_data", ro_valid, ro_data);
  end

  task automatic show_final();
    $display("after reset: ev_ready %b%b%b%b, host_ready %b, ro_valid %b, ro_last %b, mbist_done %b, mbist_fail %b, scan_out %b",
             ev3_ready, ev2_ready, ev1_ready, ev0_ready, host_ready, ro_valid, ro_last, mbist_done, mbist_fail, scan_out);
    $display("ro_data unknown in %0d of %0d samples, all with ro_valid 0", data_unknown, data_samples);
  endtask
`else
  wire ev_ready, map_ready, pos_valid, mbist_done, mbist_fail;
  wire [20:0] pos_x, pos_y;
  wire [3:0] scan_out;

  cep_quad dut (
    .clk(clk), .rst_n(rst_n),
    .ev_valid(1'b0), .ev_patch('0), .ev_col('0), .ev_row('0), .ev_ready(ev_ready),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .cfg_mode3x3(1'b0),
    .map_valid(1'b0), .map_addr('0), .map_data('0), .map_ready(map_ready),
    .pos_valid(pos_valid), .pos_ready(1'b1), .pos_x(pos_x), .pos_y(pos_y),
    .mbist_mode(1'b0), .mbist_start(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  always @(negedge clk) if (checking) begin
    samples++;
    check("ev_ready", ev_ready);
    check("map_ready", map_ready);
    check("pos_valid", pos_valid);
    check("mbist_done", mbist_done);
    check("mbist_fail", mbist_fail);
    check("scan_out", scan_out);
    check_data("pos_x, pos_y", pos_valid, {pos_x, pos_y});
  end

  task automatic show_final();
    $display("after reset: ev_ready %b, map_ready %b, pos_valid %b, mbist_done %b, mbist_fail %b, scan_out %b",
             ev_ready, map_ready, pos_valid, mbist_done, mbist_fail, scan_out);
    $display("pos_x, pos_y unknown in %0d of %0d samples, all with pos_valid 0", data_unknown, data_samples);
  endtask
`endif

`ifdef XPROP_FLAG
  // the map error flag register, by its name in the design under test
  int flag_samples = 0;
  int flag_wrong = 0;

  always @(negedge clk) if (checking) begin
    flag_samples++;
    if (dut.`XPROP_FLAG !== 1'b0) begin
      if (flag_wrong < 20)
        $display("%0t: map error flag is %b", $time, dut.`XPROP_FLAG);
      flag_wrong++;
    end
  end
`endif

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets from time 0, checked from the fifth edge on
    repeat (CHECK_IN_RESET) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - CHECK_IN_RESET) @(posedge clk);

    @(negedge ro_clk) ro_rst_n = 1;
    @(negedge clk) rst_n = 1;
    $display("%0t: resets released", $time);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    show_final();

    if (samples < RUN_CYCLES)
      $error("only %0d samples", samples);
    if (failures != 0)
      $error("%0d unknown control outputs in %0d cycles", failures, samples);
    else
      $display("no unknown control output in %0d cycles, up to %0t", samples, $time);
`ifdef XPROP_FLAG
    if (flag_samples < RUN_CYCLES || flag_wrong != 0)
      $error("map error flag not 0 in %0d of %0d cycles", flag_wrong, flag_samples);
    else
      $display("map error flag 0 in %0d cycles, up to %0t", flag_samples, $time);
`endif
    $finish;
  end

endmodule
