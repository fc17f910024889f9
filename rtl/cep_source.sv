module cep_source #(
  parameter int QUADRANT = 0,
  parameter int N_BANKS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pos_valid,
  output logic               pos_ready,
  input  logic [20:6]        pos_x,
  input  logic [20:6]        pos_y,
  input  logic               run,
  input  logic [13:0]        origin_x,
  input  logic [13:0]        origin_y,
  input  logic               hold,
  input  logic [N_BANKS-1:0] credit_return,
  output logic [N_BANKS-1:0] lane_select,
  output logic [9:0]         lane_entry,
  output logic               counted_inc,
  output logic               dropped_inc,
  output logic               idle
);

  localparam int DEPTH = 6;
  localparam logic [16:0] QUADRANT_X = 17'((QUADRANT % 2) * 8192);
  localparam logic [16:0] QUADRANT_Y = 17'((QUADRANT / 2) * 8192);
  localparam logic [15:0] WINDOW_WIDTH = 16'(16 * N_BANKS);

  logic                     accept;
  logic                     main_valid;
  logic                     main_free;
  logic                     main_load;
  logic                     skid_valid;
  logic                     skid_load;
  logic                     skid_valid_next;
  logic [29:0]              port_word;
  logic [29:0]              skid_word;
  logic [29:0]              main_word;
  logic                     main_clk;
  logic                     skid_clk;

  logic [16:0]              column;
  logic [16:0]              row;
  logic                     in_window;
  logic                     bin_valid;
  logic                     bin_free;
  logic                     bin_load;
  logic                     bin_keep;
  logic [7:0]               bin_column;
  logic [5:0]               bin_row;
  logic                     bin_clk;

  logic [N_BANKS-1:0]       map_bank;
  logic [8:0]               map_word;
  logic                     place_valid;
  logic                     place_free;
  logic                     place_load;
  logic                     place_keep;
  logic [N_BANKS-1:0]       place_bank;
  logic [9:0]               place_entry;
  logic                     place_clk;

  logic [N_BANKS-1:0][2:0]  credits;
  logic [N_BANKS-1:0]       available;
  logic                     credit_ok;
  logic                     launch;
  logic                     drop;
  logic                     lane_clk;

  // input skid
  assign accept = pos_valid & pos_ready;
  assign main_free = ~main_valid | bin_free;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~main_free & accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  assign port_word = {pos_y, pos_x};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      pos_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      pos_ready <= ~skid_valid_next & ~hold;
    end
  end

  cep_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= port_word;
    end
  end

  cep_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_word <= '0;
    end else if (skid_valid) begin
      main_word <= skid_word;
    end else begin
      main_word <= port_word;
    end
  end

  // quarter-pixel bin and window test
  assign column = {{2{main_word[14]}}, main_word[14:0]} + QUADRANT_X - {3'b000, origin_x};
  assign row = {{2{main_word[29]}}, main_word[29:15]} + QUADRANT_Y - {3'b000, origin_y};
  assign in_window = ~column[16] & (column[15:0] < WINDOW_WIDTH) & ~row[16] & (row[15:6] == '0);

  assign bin_free = ~bin_valid | place_free;
  assign bin_load = bin_free & main_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (bin_free) begin
      bin_valid <= main_valid;
    end
  end

  cep_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (bin_load),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_keep <= 1'b0;
      bin_column <= '0;
      bin_row <= '0;
    end else begin
      bin_keep <= in_window & run;
      bin_column <= column[7:0];
      bin_row <= row[5:0];
    end
  end

  // bank, word and half
  cep_bank_map #(
    .N_BANKS (N_BANKS)
  ) u_map (
    .pair (bin_column[7:1]),
    .row  (bin_row),
    .bank (map_bank),
    .word (map_word)
  );

  assign place_free = ~place_valid | ~place_keep | credit_ok;
  assign place_load = place_free & bin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (place_free) begin
      place_valid <= bin_valid;
    end
  end

  cep_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (place_load),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_keep <= 1'b0;
      place_bank <= '0;
      place_entry <= '0;
    end else begin
      place_keep <= bin_keep;
      place_bank <= map_bank;
      place_entry <= {map_word, bin_column[0]};
    end
  end

  // credits, one per queue entry in each bank
  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      available[b] = credits[b] != 3'd0;
    end
  end

  assign credit_ok = |(place_bank & available);
  assign launch = place_valid & place_keep & credit_ok;
  assign drop = place_valid & ~place_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < N_BANKS; b++) begin
        credits[b] <= 3'(DEPTH);
      end
    end else begin
      for (int b = 0; b < N_BANKS; b++) begin
        credits[b] <= credits[b] - 3'(launch & place_bank[b]) + 3'(credit_return[b]);
      end
    end
  end

  // lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= '0;
      counted_inc <= 1'b0;
      dropped_inc <= 1'b0;
      idle <= 1'b0;
    end else begin
      lane_select <= launch ? place_bank : '0;
      counted_inc <= launch;
      dropped_inc <= drop;
      idle <= hold & ~pos_ready & ~main_valid & ~skid_valid & ~bin_valid & ~place_valid & ~(|lane_select);
    end
  end

  cep_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_entry <= '0;
    end else begin
      lane_entry <= place_entry;
    end
  end

endmodule
