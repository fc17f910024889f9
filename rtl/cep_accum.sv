module cep_accum #(
  parameter int N_BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bank_rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        pos_valid,
  output logic [3:0]                        pos_ready,
  input  logic [3:0][20:0]                  pos_x,
  input  logic [3:0][20:0]                  pos_y,
  input  logic                              run,
  input  logic [13:0]                       origin_x,
  input  logic [13:0]                       origin_y,
  input  logic                              pause,
  output logic                              drained,
  input  logic                              clear_start,
  output logic                              clear_busy,
  input  logic                              rd_valid,
  input  logic [5:0]                        rd_y,
  input  logic [$clog2(8*N_BANKS)-1:0]      rd_p,
  output logic                              rd_data_valid,
  output logic [31:0]                       rd_data,
  output logic [3:0]                        counted_inc,
  output logic [3:0]                        dropped_inc,
  input  logic                              mbist_mode,
  input  logic                              mbist_start,
  output logic                              mbist_done,
  output logic [N_BANKS-1:0]                mbist_fail
);

  localparam int PAIR_BITS = $clog2(8 * N_BANKS);

  logic                            hold;
  logic [3:0][N_BANKS-1:0]         lane_select;
  logic [3:0][9:0]                 lane_entry;
  logic [N_BANKS-1:0][3:0]         lane_push;
  logic [N_BANKS-1:0][3:0]         credit_return;
  logic [3:0][N_BANKS-1:0]         credit_source;
  logic [3:0]                      source_idle;

  logic [N_BANKS-1:0]              bank_idle;
  logic [N_BANKS-1:0]              bank_clearing;
  logic [N_BANKS-1:0]              bank_read_valid;
  logic [N_BANKS-1:0][31:0]        bank_read_data;
  logic [N_BANKS-1:0]              bank_done;
  logic [31:0]                     read_merge;

  logic                            request_valid;
  logic [5:0]                      request_row;
  logic [PAIR_BITS-1:0]            request_pair;
  logic                            request_clk;
  logic [N_BANKS-1:0]              request_bank;
  logic [8:0]                      request_word;
  logic [N_BANKS-1:0]              read_select;
  logic [8:0]                      read_word;
  logic                            read_clk;
  logic                            return_clk;

  // the sub-bin bits of a position (below 1/4 pixel) are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][5:0]                 pos_x_fraction;
  logic [3:0][5:0]                 pos_y_fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hold = pause | mbist_mode;

  // sources
  for (genvar q = 0; q < 4; q++) begin : g_source
    assign pos_x_fraction[q] = pos_x[q][5:0];
    assign pos_y_fraction[q] = pos_y[q][5:0];

    cep_source #(
      .QUADRANT (q),
      .N_BANKS  (N_BANKS)
    ) u_source (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pos_valid     (pos_valid[q]),
      .pos_ready     (pos_ready[q]),
      .pos_x         (pos_x[q][20:6]),
      .pos_y         (pos_y[q][20:6]),
      .run           (run),
      .origin_x      (origin_x),
      .origin_y      (origin_y),
      .hold          (hold),
      .credit_return (credit_source[q]),
      .lane_select   (lane_select[q]),
      .lane_entry    (lane_entry[q]),
      .counted_inc   (counted_inc[q]),
      .dropped_inc   (dropped_inc[q]),
      .idle          (source_idle[q])
    );
  end

  // lanes and credit returns cross between sources and banks
  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      for (int q = 0; q < 4; q++) begin
        lane_push[b][q] = lane_select[q][b];
        credit_source[q][b] = credit_return[b][q];
      end
    end
  end

  // readout request, then its bank and word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  cep_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_row <= '0;
      request_pair <= '0;
    end else begin
      request_row <= rd_y;
      request_pair <= rd_p;
    end
  end

  cep_bank_map #(
    .N_BANKS (N_BANKS)
  ) u_read_map (
    .pair (7'(request_pair)),
    .row  (request_row),
    .bank (request_bank),
    .word (request_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= request_valid ? request_bank : '0;
    end
  end

  cep_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= request_word;
    end
  end

  // banks
  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    cep_bank u_bank (
      .clk           (clk),
      .rst_n         (bank_rst_n),
      .scan_en       (scan_en),
      .lane_push     (lane_push[b]),
      .lane_entry    (lane_entry),
      .credit_return (credit_return[b]),
      .clear_start   (clear_start),
      .clear_busy    (bank_clearing[b]),
      .read_select   (read_select[b]),
      .read_word     (read_word),
      .read_valid    (bank_read_valid[b]),
      .read_data     (bank_read_data[b]),
      .idle          (bank_idle[b]),
      .mbist_mode    (mbist_mode),
      .mbist_start   (mbist_start),
      .mbist_done    (bank_done[b]),
      .mbist_fail    (mbist_fail[b])
    );
  end

  // readout return
  always_comb begin
    read_merge = '0;
    for (int b = 0; b < N_BANKS; b++) begin
      read_merge = read_merge | bank_read_data[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |bank_read_valid;
    end
  end

  cep_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (|bank_read_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_merge;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
      clear_busy <= 1'b0;
    end else begin
      drained <= pause & (&source_idle) & (&bank_idle);
      clear_busy <= clear_start | (|bank_clearing);
    end
  end

  assign mbist_done = &bank_done;

endmodule
