module cep_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_valid,
  input  logic [14:0]        in_charge,
  input  logic signed [16:0] in_offset_x,
  input  logic signed [16:0] in_offset_y,
  input  logic               in_empty,
  input  logic [10:0]        in_col,
  input  logic [10:0]        in_row,
  output logic               out_valid,
  output logic [4:0]         out_quotient_x,
  output logic [3:0]         out_quotient_y,
  output logic               out_empty,
  output logic               out_below_x,
  output logic               out_below_y,
  output logic               out_above_x,
  output logic               out_above_y,
  output logic [10:0]        out_col,
  output logic [10:0]        out_row
);

  // the remainder stays below the divisor D = 2 Q whenever the result is
  // used, so it fits 16 bits. stages 2 and 3 compare 4 r with D, 2 D and 3 D
  // side by side to keep two bits one subtraction deep.

  // one bit: {quotient bit, new remainder}
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [16:0] single_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    logic [17:0] difference;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    single_step = difference[17] ? {1'b0, doubled[15:0]} : {1'b1, difference[15:0]};
  endfunction

  // two bits: {quotient bits, new remainder}
  function automatic logic [17:0] double_step(input logic [15:0] remainder, input logic [15:0] divisor, input logic [17:0] triple);
    logic [17:0] quadrupled;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    quadrupled = {remainder, 2'b00};
    less_one = {1'b0, quadrupled} - {3'b000, divisor};
    less_two = {1'b0, quadrupled} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, quadrupled} - {1'b0, triple};
    if (!less_three[18]) begin
      double_step = {2'd3, less_three[15:0]};
    end else if (!less_two[18]) begin
      double_step = {2'd2, less_two[15:0]};
    end else if (!less_one[18]) begin
      double_step = {2'd1, less_one[15:0]};
    end else begin
      double_step = {2'd0, quadrupled[15:0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // last two bits, no remainder
  function automatic logic [1:0] double_digit(input logic [15:0] remainder, input logic [15:0] divisor, input logic [17:0] triple);
    logic [17:0] quadrupled;
    quadrupled = {remainder, 2'b00};
    if (quadrupled >= triple) begin
      double_digit = 2'd3;
    end else if (quadrupled >= {1'b0, divisor, 1'b0}) begin
      double_digit = 2'd2;
    end else if (quadrupled >= {2'b00, divisor}) begin
      double_digit = 2'd1;
    end else begin
      double_digit = 2'd0;
    end
  endfunction

  // last bit, no remainder
  function automatic logic single_digit(input logic [15:0] remainder, input logic [15:0] divisor);
    single_digit = {remainder, 1'b0} >= {1'b0, divisor};
  endfunction

  logic [15:0] in_divisor;
  logic [17:0] in_triple;
  logic [16:0] first_x;
  logic [16:0] first_y;
  logic        above_x;
  logic        above_y;

  logic        s1_valid;
  logic [14:0] s1_charge;
  logic [17:0] s1_triple;
  logic [15:0] s1_remainder_x;
  logic [15:0] s1_remainder_y;
  logic        s1_quotient_x;
  logic        s1_quotient_y;
  logic [4:0]  s1_flags;
  logic [21:0] s1_pixel;
  logic        s1_load;
  logic        s1_clk;

  logic [15:0] s1_divisor;
  logic [17:0] second_x;
  logic [17:0] second_y;

  logic        s2_valid;
  logic [14:0] s2_charge;
  logic [17:0] s2_triple;
  logic [15:0] s2_remainder_x;
  logic [15:0] s2_remainder_y;
  logic [2:0]  s2_quotient_x;
  logic [2:0]  s2_quotient_y;
  logic [4:0]  s2_flags;
  logic [21:0] s2_pixel;
  logic        s2_load;
  logic        s2_clk;

  logic [15:0] s2_divisor;
  logic [1:0]  third_x;
  logic        third_y;
  logic        s3_load;
  logic        s3_clk;

  // stage 1: clamp decision, first bit and 3 D, side by side
  assign in_divisor = {in_charge, 1'b0};
  assign in_triple = {1'b0, in_charge, 2'b00} + {2'b00, in_charge, 1'b0};
  assign above_x = in_offset_x >= $signed({1'b0, in_divisor});
  assign above_y = in_offset_y >= $signed({1'b0, in_divisor});
  assign first_x = single_step(in_offset_x[15:0], in_divisor);
  assign first_y = single_step(in_offset_y[15:0], in_divisor);
  assign s1_load = advance & in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  cep_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (s1_load),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_charge <= '0;
      s1_triple <= '0;
      s1_remainder_x <= '0;
      s1_remainder_y <= '0;
      s1_quotient_x <= 1'b0;
      s1_quotient_y <= 1'b0;
      s1_flags <= '0;
      s1_pixel <= '0;
    end else begin
      s1_charge <= in_charge;
      s1_triple <= in_triple;
      s1_remainder_x <= first_x[15:0];
      s1_remainder_y <= first_y[15:0];
      s1_quotient_x <= first_x[16];
      s1_quotient_y <= first_y[16];
      s1_flags <= {in_empty, in_offset_x[16], in_offset_y[16], above_x, above_y};
      s1_pixel <= {in_row, in_col};
    end
  end

  // stage 2: two bits each
  assign s1_divisor = {s1_charge, 1'b0};
  assign second_x = double_step(s1_remainder_x, s1_divisor, s1_triple);
  assign second_y = double_step(s1_remainder_y, s1_divisor, s1_triple);
  assign s2_load = advance & s1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  cep_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (s2_load),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_charge <= '0;
      s2_triple <= '0;
      s2_remainder_x <= '0;
      s2_remainder_y <= '0;
      s2_quotient_x <= '0;
      s2_quotient_y <= '0;
      s2_flags <= '0;
      s2_pixel <= '0;
    end else begin
      s2_charge <= s1_charge;
      s2_triple <= s1_triple;
      s2_remainder_x <= second_x[15:0];
      s2_remainder_y <= second_y[15:0];
      s2_quotient_x <= {s1_quotient_x, second_x[17:16]};
      s2_quotient_y <= {s1_quotient_y, second_y[17:16]};
      s2_flags <= s1_flags;
      s2_pixel <= s1_pixel;
    end
  end

  // stage 3: last two bits of x, last bit of y
  assign s2_divisor = {s2_charge, 1'b0};
  assign third_x = double_digit(s2_remainder_x, s2_divisor, s2_triple);
  assign third_y = single_digit(s2_remainder_y, s2_divisor);
  assign s3_load = advance & s2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s2_valid;
    end
  end

  cep_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (s3_load),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_quotient_x <= '0;
      out_quotient_y <= '0;
      out_empty <= 1'b0;
      out_below_x <= 1'b0;
      out_below_y <= 1'b0;
      out_above_x <= 1'b0;
      out_above_y <= 1'b0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      out_quotient_x <= {s2_quotient_x, third_x};
      out_quotient_y <= {s2_quotient_y, third_y};
      out_empty <= s2_flags[4];
      out_below_x <= s2_flags[3];
      out_below_y <= s2_flags[2];
      out_above_x <= s2_flags[1];
      out_above_y <= s2_flags[0];
      out_col <= s2_pixel[10:0];
      out_row <= s2_pixel[21:11];
    end
  end

endmodule
