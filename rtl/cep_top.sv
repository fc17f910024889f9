module cep_top #(
  parameter int N_BANKS = 8,
  parameter int TOP_CHAINS = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ev0_valid,
  output logic                     ev0_ready,
  input  logic [249:0]             ev0_patch,
  input  logic [10:0]              ev0_col,
  input  logic [10:0]              ev0_row,
  input  logic                     ev1_valid,
  output logic                     ev1_ready,
  input  logic [249:0]             ev1_patch,
  input  logic [10:0]              ev1_col,
  input  logic [10:0]              ev1_row,
  input  logic                     ev2_valid,
  output logic                     ev2_ready,
  input  logic [249:0]             ev2_patch,
  input  logic [10:0]              ev2_col,
  input  logic [10:0]              ev2_row,
  input  logic                     ev3_valid,
  output logic                     ev3_ready,
  input  logic [249:0]             ev3_patch,
  input  logic [10:0]              ev3_col,
  input  logic [10:0]              ev3_row,

  input  logic                     host_valid,
  output logic                     host_ready,
  input  logic [31:0]              host_data,
  input  logic                     host_last,

  input  logic                     ro_clk,
  input  logic                     ro_rst_n,
  output logic                     ro_valid,
  input  logic                     ro_ready,
  output logic [31:0]              ro_data,
  output logic                     ro_last,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [16+TOP_CHAINS-1:0] scan_in,
  output logic [16+TOP_CHAINS-1:0] scan_out,

  input  logic                     mbist_mode,
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic [4+N_BANKS-1:0]     mbist_fail
);

  localparam int P_BITS = $clog2(8 * N_BANKS);

  logic                core_rst_n;
  logic                ro_side_rst_n;
  logic                store_rst_n;
  logic                sram_rst_n;
  logic                core_link;
  logic                ro_down;
  logic                ro_link;
  logic                core_down;

  logic                memory_test;
  logic                memory_test_start;
  logic [3:0]          quad_done;
  logic [3:0]          quad_fail;
  logic                bank_done;
  logic [N_BANKS-1:0]  bank_fail;

  logic                run;
  logic                mode3x3;
  logic [13:0]         origin_x;
  logic [13:0]         origin_y;
  logic [3:0]          map_valid;
  logic [3:0]          map_ready;
  logic [8:0]          map_addr;
  logic [31:0]         map_data;
  logic                readout_request;
  logic                clear_request;
  logic                command_done;
  logic                packet_error;
  logic                map_error;
  logic                map_error_clear;

  logic [3:0]          pos_valid;
  logic [3:0]          pos_ready;
  logic [3:0][20:0]    pos_x;
  logic [3:0][20:0]    pos_y;

  logic                pause;
  logic                drained;
  logic                clear_start;
  logic                clear_busy;
  logic                counters_clear;
  logic                rd_valid;
  logic [5:0]          rd_y;
  logic [P_BITS-1:0]   rd_p;
  logic                rd_data_valid;
  logic [31:0]         rd_data;
  logic [3:0]          counted_inc;
  logic [3:0]          dropped_inc;
  logic [31:0]         counted;
  logic [31:0]         dropped;
  logic [15:0]         errors;

  logic                fifo_wr_en;
  logic [32:0]         fifo_wr_data;
  logic [4:0]          fifo_read_ptr;
  logic                fifo_empty;
  logic [32:0]         fifo_rd_data;
  logic                fifo_pop;

  logic                unused_scan_in;

  // resets and the handshakes between the two domains
  cep_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .ro_clk        (ro_clk),
    .ro_rst_n      (ro_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .ro_side_rst_n (ro_side_rst_n),
    .store_rst_n   (store_rst_n),
    .sram_rst_n    (sram_rst_n),
    .core_link     (core_link),
    .ro_down       (ro_down),
    .ro_link       (ro_link),
    .core_down     (core_down)
  );

  // partitions, each with its own reset synchronizer
  cep_quad u_quad0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev0_valid),
    .ev_ready    (ev0_ready),
    .ev_patch    (ev0_patch),
    .ev_col      (ev0_col),
    .ev_row      (ev0_row),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .cfg_mode3x3 (mode3x3),
    .map_valid   (map_valid[0]),
    .map_ready   (map_ready[0]),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .pos_valid   (pos_valid[0]),
    .pos_ready   (pos_ready[0]),
    .pos_x       (pos_x[0]),
    .pos_y       (pos_y[0]),
    .mbist_mode  (memory_test),
    .mbist_start (memory_test_start),
    .mbist_done  (quad_done[0]),
    .mbist_fail  (quad_fail[0])
  );

  cep_quad u_quad1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev1_valid),
    .ev_ready    (ev1_ready),
    .ev_patch    (ev1_patch),
    .ev_col      (ev1_col),
    .ev_row      (ev1_row),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .cfg_mode3x3 (mode3x3),
    .map_valid   (map_valid[1]),
    .map_ready   (map_ready[1]),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .pos_valid   (pos_valid[1]),
    .pos_ready   (pos_ready[1]),
    .pos_x       (pos_x[1]),
    .pos_y       (pos_y[1]),
    .mbist_mode  (memory_test),
    .mbist_start (memory_test_start),
    .mbist_done  (quad_done[1]),
    .mbist_fail  (quad_fail[1])
  );

  cep_quad u_quad2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev2_valid),
    .ev_ready    (ev2_ready),
    .ev_patch    (ev2_patch),
    .ev_col      (ev2_col),
    .ev_row      (ev2_row),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .cfg_mode3x3 (mode3x3),
    .map_valid   (map_valid[2]),
    .map_ready   (map_ready[2]),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .pos_valid   (pos_valid[2]),
    .pos_ready   (pos_ready[2]),
    .pos_x       (pos_x[2]),
    .pos_y       (pos_y[2]),
    .mbist_mode  (memory_test),
    .mbist_start (memory_test_start),
    .mbist_done  (quad_done[2]),
    .mbist_fail  (quad_fail[2])
  );

  cep_quad u_quad3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev3_valid),
    .ev_ready    (ev3_ready),
    .ev_patch    (ev3_patch),
    .ev_col      (ev3_col),
    .ev_row      (ev3_row),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .cfg_mode3x3 (mode3x3),
    .map_valid   (map_valid[3]),
    .map_ready   (map_ready[3]),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .pos_valid   (pos_valid[3]),
    .pos_ready   (pos_ready[3]),
    .pos_x       (pos_x[3]),
    .pos_y       (pos_y[3]),
    .mbist_mode  (memory_test),
    .mbist_start (memory_test_start),
    .mbist_done  (quad_done[3]),
    .mbist_fail  (quad_fail[3])
  );

  // accumulator
  cep_accum #(.N_BANKS(N_BANKS)) u_accum (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_rst_n    (sram_rst_n),
    .scan_en       (scan_en),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_x         (pos_x),
    .pos_y         (pos_y),
    .run           (run),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .pause         (pause),
    .drained       (drained),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .rd_valid      (rd_valid),
    .rd_y          (rd_y),
    .rd_p          (rd_p),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .counted_inc   (counted_inc),
    .dropped_inc   (dropped_inc),
    .mbist_mode    (memory_test),
    .mbist_start   (memory_test_start),
    .mbist_done    (bank_done),
    .mbist_fail    (bank_fail)
  );

  // host packets and configuration
  cep_host u_host (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_data       (host_data),
    .host_last       (host_last),
    .memory_test     (memory_test),
    .run             (run),
    .mode3x3         (mode3x3),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_addr        (map_addr),
    .map_data        (map_data),
    .readout_request (readout_request),
    .clear_request   (clear_request),
    .command_done    (command_done),
    .packet_error    (packet_error),
    .map_error       (map_error),
    .map_error_clear (map_error_clear)
  );

  cep_counters u_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (counters_clear),
    .counted_inc (counted_inc),
    .dropped_inc (dropped_inc),
    .error_inc   (packet_error),
    .counted     (counted),
    .dropped     (dropped),
    .errors      (errors)
  );

  // readout, core side
  cep_readout #(.N_BANKS(N_BANKS)) u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .readout_request (readout_request),
    .clear_request   (clear_request),
    .command_done    (command_done),
    .memory_test     (memory_test),
    .link            (core_link),
    .ro_down         (ro_down),
    .pause           (pause),
    .drained         (drained),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .counters_clear  (counters_clear),
    .rd_valid        (rd_valid),
    .rd_y            (rd_y),
    .rd_p            (rd_p),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .counted         (counted),
    .dropped         (dropped),
    .errors          (errors),
    .map_error       (map_error),
    .map_error_clear (map_error_clear),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_read_ptr   (fifo_read_ptr)
  );

  cep_async_fifo u_fifo (
    .scan_en     (scan_en),
    .wr_clk      (clk),
    .wr_rst_n    (core_rst_n),
    .store_rst_n (store_rst_n),
    .wr_clear    (!core_link),
    .wr_en       (fifo_wr_en),
    .wr_data     (fifo_wr_data),
    .wr_read_ptr (fifo_read_ptr),
    .rd_clk      (ro_clk),
    .rd_rst_n    (ro_side_rst_n),
    .rd_clear    (!ro_link),
    .rd_en       (fifo_pop),
    .rd_empty    (fifo_empty),
    .rd_data     (fifo_rd_data)
  );

  // readout, ro_clk side
  cep_ro_port u_ro_port (
    .ro_clk      (ro_clk),
    .ro_rst_n    (ro_side_rst_n),
    .scan_en     (scan_en),
    .link        (ro_link),
    .core_down   (core_down),
    .memory_test (memory_test),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_rd_data),
    .fifo_pop    (fifo_pop),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_data     (ro_data),
    .ro_last     (ro_last)
  );

  // memory test
  cep_mbist_ctrl #(.N_BANKS(N_BANKS)) u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mbist_mode        (mbist_mode),
    .mbist_start       (mbist_start),
    .memory_test       (memory_test),
    .memory_test_start (memory_test_start),
    .quad_done         (quad_done),
    .quad_fail         (quad_fail),
    .bank_done         (bank_done),
    .bank_fail         (bank_fail),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // the top's own chains are stitched in the layout. Until then their
  // outputs are 0 and their inputs have no load.
  assign scan_out[16+TOP_CHAINS-1:16] = '0;
  assign unused_scan_in = ^scan_in[16+TOP_CHAINS-1:16];

endmodule
