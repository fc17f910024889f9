module cep_quad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [249:0] ev_patch,
  input  logic [10:0]  ev_col,
  input  logic [10:0]  ev_row,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         cfg_mode3x3,
  input  logic         map_valid,
  output logic         map_ready,
  input  logic [8:0]   map_addr,
  input  logic [31:0]  map_data,
  output logic         pos_valid,
  input  logic         pos_ready,
  output logic [20:0]  pos_x,
  output logic [20:0]  pos_y,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic               reset_n;
  logic               sram_reset_n;
  logic               memory_test;
  logic               advance;
  logic               issue;
  logic               write_pending;
  logic               credit;

  logic               input_valid;
  logic [249:0]       input_patch;
  logic [10:0]        input_col;
  logic [10:0]        input_row;

  logic               sums_valid;
  logic [4:0][12:0]   sums_row_sum;
  logic [4:0][12:0]   sums_col_sum;
  logic [10:0]        sums_col;
  logic [10:0]        sums_row;

  logic               moments_valid;
  logic [14:0]        moments_charge;
  logic signed [16:0] moments_offset_x;
  logic signed [16:0] moments_offset_y;
  logic               moments_empty;
  logic [10:0]        moments_col;
  logic [10:0]        moments_row;

  logic               divider_valid;
  logic [4:0]         divider_quotient_x;
  logic [3:0]         divider_quotient_y;
  logic               divider_empty;
  logic               divider_below_x;
  logic               divider_below_y;
  logic               divider_above_x;
  logic               divider_above_y;
  logic [10:0]        divider_col;
  logic [10:0]        divider_row;

  logic               address_valid;
  logic [8:0]         address_address;
  logic [10:0]        address_col;
  logic [10:0]        address_row;

  logic               sram_write;
  logic               sram_read;
  logic [8:0]         sram_address;
  logic [31:0]        sram_write_data;
  logic [31:0]        sram_read_data;

  logic               read_valid;
  logic [31:0]        read_entry;
  logic [10:0]        read_col;
  logic [10:0]        read_row;

  logic               bist_active;
  logic               bist_write;
  logic               bist_read;
  logic [8:0]         bist_address;
  logic [31:0]        bist_write_data;

  // chains are stitched in the layout
  assign scan_out = 4'b0000;

  cep_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // the map read stage and the memory test drive the SRAM pins, so their
  // reset changes only at clk edges
  cep_sram_reset u_sram_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sram_reset_n)
  );

  // The mode register has no reset, so the streams stay held through a core
  // reset in memory test mode.
  always_ff @(posedge clk) begin
    memory_test <= mbist_mode;
  end

  // the pipeline up to the map address moves as one. it holds while a map
  // write takes the SRAM, in memory test mode and when the output has no place
  // reserved for another event.
  assign advance = ~write_pending & ~memory_test & credit;
  assign issue = advance & address_valid;

  // P0
  cep_event_input u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .memory_test (memory_test),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_patch    (ev_patch),
    .ev_col      (ev_col),
    .ev_row      (ev_row),
    .advance     (advance),
    .out_valid   (input_valid),
    .out_patch   (input_patch),
    .out_col     (input_col),
    .out_row     (input_row)
  );

  // P1
  cep_sums u_sums (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .cfg_mode3x3 (cfg_mode3x3),
    .advance     (advance),
    .in_valid    (input_valid),
    .in_patch    (input_patch),
    .in_col      (input_col),
    .in_row      (input_row),
    .out_valid   (sums_valid),
    .out_row_sum (sums_row_sum),
    .out_col_sum (sums_col_sum),
    .out_col     (sums_col),
    .out_row     (sums_row)
  );

  // P2
  cep_moments u_moments (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (sums_valid),
    .in_row_sum   (sums_row_sum),
    .in_col_sum   (sums_col_sum),
    .in_col       (sums_col),
    .in_row       (sums_row),
    .out_valid    (moments_valid),
    .out_charge   (moments_charge),
    .out_offset_x (moments_offset_x),
    .out_offset_y (moments_offset_y),
    .out_empty    (moments_empty),
    .out_col      (moments_col),
    .out_row      (moments_row)
  );

  // P3 to P5
  cep_divider u_divider (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (moments_valid),
    .in_charge      (moments_charge),
    .in_offset_x    (moments_offset_x),
    .in_offset_y    (moments_offset_y),
    .in_empty       (moments_empty),
    .in_col         (moments_col),
    .in_row         (moments_row),
    .out_valid      (divider_valid),
    .out_quotient_x (divider_quotient_x),
    .out_quotient_y (divider_quotient_y),
    .out_empty      (divider_empty),
    .out_below_x    (divider_below_x),
    .out_below_y    (divider_below_y),
    .out_above_x    (divider_above_x),
    .out_above_y    (divider_above_y),
    .out_col        (divider_col),
    .out_row        (divider_row)
  );

  // P6
  cep_map_address u_map_address (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (divider_valid),
    .in_quotient_x (divider_quotient_x),
    .in_quotient_y (divider_quotient_y),
    .in_empty      (divider_empty),
    .in_below_x    (divider_below_x),
    .in_below_y    (divider_below_y),
    .in_above_x    (divider_above_x),
    .in_above_y    (divider_above_y),
    .in_col        (divider_col),
    .in_row        (divider_row),
    .out_valid     (address_valid),
    .out_address   (address_address),
    .out_col       (address_col),
    .out_row       (address_row)
  );

  // P7
  cep_map_read u_map_read (
    .clk             (clk),
    .rst_n           (sram_reset_n),
    .scan_en         (scan_en),
    .memory_test     (memory_test),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_addr        (map_addr),
    .map_data        (map_data),
    .write_pending   (write_pending),
    .issue           (issue),
    .in_address      (address_address),
    .in_col          (address_col),
    .in_row          (address_row),
    .sram_write      (sram_write),
    .sram_read       (sram_read),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .out_valid       (read_valid),
    .out_entry       (read_entry),
    .out_col         (read_col),
    .out_row         (read_row)
  );

  cep_map_sram u_map_sram (
    .clk             (clk),
    .write           (sram_write),
    .read            (sram_read),
    .address         (sram_address),
    .write_data      (sram_write_data),
    .read_data       (sram_read_data),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // P8
  cep_position u_position (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .credit    (credit),
    .in_valid  (read_valid),
    .in_entry  (read_entry),
    .in_col    (read_col),
    .in_row    (read_row),
    .pos_valid (pos_valid),
    .pos_ready (pos_ready),
    .pos_x     (pos_x),
    .pos_y     (pos_y)
  );

  // memory test
  cep_mbist u_mbist (
    .clk            (clk),
    .rst_n          (sram_reset_n),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .bist_active    (bist_active),
    .bist_read_port (),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_address),
    .bist_wdata     (bist_write_data),
    .bist_rdata     (sram_read_data),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

endmodule
