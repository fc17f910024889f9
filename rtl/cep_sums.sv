module cep_sums (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_mode3x3,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [249:0]     in_patch,
  input  logic [10:0]      in_col,
  input  logic [10:0]      in_row,
  output logic             out_valid,
  output logic [4:0][12:0] out_row_sum,
  output logic [4:0][12:0] out_col_sum,
  output logic [10:0]      out_col,
  output logic [10:0]      out_row
);

  logic                 mode3x3;
  logic [4:0][4:0][9:0] sample;
  logic [4:0][12:0]     row_sum;
  logic [4:0][12:0]     col_sum;
  logic                 load;
  logic                 stage_clk;

  // mode is sampled where the event meets it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode3x3 <= 1'b0;
    end else begin
      mode3x3 <= cfg_mode3x3;
    end
  end

  // samples, outer ring cleared in 3x3 mode
  for (genvar r = 0; r < 5; r++) begin : g_sample_row
    for (genvar c = 0; c < 5; c++) begin : g_sample_col
      if (r == 0 || r == 4 || c == 0 || c == 4) begin : g_outer
        assign sample[r][c] = mode3x3 ? 10'd0 : in_patch[10 * (5 * r + c) +: 10];
      end else begin : g_inner
        assign sample[r][c] = in_patch[10 * (5 * r + c) +: 10];
      end
    end
  end

  // row and column sums
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row_sum[i] = 13'(sample[i][0]) + 13'(sample[i][1]) + 13'(sample[i][2]) + 13'(sample[i][3]) + 13'(sample[i][4]);
      col_sum[i] = 13'(sample[0][i]) + 13'(sample[1][i]) + 13'(sample[2][i]) + 13'(sample[3][i]) + 13'(sample[4][i]);
    end
  end

  // stage register
  assign load = advance & in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  cep_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row_sum <= '0;
      out_col_sum <= '0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      out_row_sum <= row_sum;
      out_col_sum <= col_sum;
      out_col <= in_col;
      out_row <= in_row;
    end
  end

endmodule
