module cep_moments (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                in_valid,
  input  logic [4:0][12:0]    in_row_sum,
  input  logic [4:0][12:0]    in_col_sum,
  input  logic [10:0]         in_col,
  input  logic [10:0]         in_row,
  output logic                out_valid,
  output logic [14:0]         out_charge,
  output logic signed [16:0]  out_offset_x,
  output logic signed [16:0]  out_offset_y,
  output logic                out_empty,
  output logic [10:0]         out_col,
  output logic [10:0]         out_row
);

  logic [14:0]        charge;
  logic [15:0]        upper_x;
  logic [14:0]        lower_x;
  logic [15:0]        upper_y;
  logic [14:0]        lower_y;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic               empty;
  logic               load;
  logic               stage_clk;

  // charge
  assign charge = 15'(in_row_sum[0]) + 15'(in_row_sum[1]) + 15'(in_row_sum[2]) + 15'(in_row_sum[3]) + 15'(in_row_sum[4]);
  assign empty = ~|in_row_sum;

  // 2 N - 3 Q with weights -3, -1, 1, 3, 5 on sums 0 to 4
  // a sum is at most 5115, so the upper part fits 16 bits and the lower part 15
  assign upper_x = 16'(in_col_sum[2]) + 16'(in_col_sum[3]) * 16'd3 + 16'(in_col_sum[4]) * 16'd5;
  assign lower_x = 15'(in_col_sum[0]) * 15'd3 + 15'(in_col_sum[1]);
  assign offset_x = $signed({1'b0, upper_x}) - $signed({2'b00, lower_x});

  assign upper_y = 16'(in_row_sum[2]) + 16'(in_row_sum[3]) * 16'd3 + 16'(in_row_sum[4]) * 16'd5;
  assign lower_y = 15'(in_row_sum[0]) * 15'd3 + 15'(in_row_sum[1]);
  assign offset_y = $signed({1'b0, upper_y}) - $signed({2'b00, lower_y});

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
      out_charge <= '0;
      out_offset_x <= '0;
      out_offset_y <= '0;
      out_empty <= 1'b0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      out_charge <= charge;
      out_offset_x <= offset_x;
      out_offset_y <= offset_y;
      out_empty <= empty;
      out_col <= in_col;
      out_row <= in_row;
    end
  end

endmodule
