module cep_map_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [4:0]  in_quotient_x,
  input  logic [3:0]  in_quotient_y,
  input  logic        in_empty,
  input  logic        in_below_x,
  input  logic        in_below_y,
  input  logic        in_above_x,
  input  logic        in_above_y,
  input  logic [10:0] in_col,
  input  logic [10:0] in_row,
  output logic        out_valid,
  output logic [8:0]  out_address,
  output logic [10:0] out_col,
  output logic [10:0] out_row
);

  logic [4:0] bin_x;
  logic [3:0] bin_y;
  logic       stage_clk;

  // bins: no charge, below, above, divided
  always_comb begin
    if (in_empty) begin
      bin_x = 5'd16;
    end else if (in_below_x) begin
      bin_x = 5'd0;
    end else if (in_above_x) begin
      bin_x = 5'd31;
    end else begin
      bin_x = in_quotient_x;
    end
  end

  always_comb begin
    if (in_empty) begin
      bin_y = 4'd8;
    end else if (in_below_y) begin
      bin_y = 4'd0;
    end else if (in_above_y) begin
      bin_y = 4'd15;
    end else begin
      bin_y = in_quotient_y;
    end
  end

  // stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  cep_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance & in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_address <= '0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      out_address <= {bin_x, bin_y};
      out_col <= in_col;
      out_row <= in_row;
    end
  end

endmodule
