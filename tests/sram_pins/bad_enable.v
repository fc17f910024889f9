// one map SRAM: the read enable comes from a flop cleared straight from rst_n,
// the write enable from one on a reset that asserts at clk edges
module sram_bad_enable (clk, rst_n, test_mode, enable_in, address_in, read_data);
  input clk;
  input rst_n;
  input test_mode;
  input enable_in;
  input [8:0] address_in;
  output [31:0] read_data;
  wire one;
  wire zero;
  wire clk_buf;
  wire gated_clk;
  wire stage1;
  wire stage2;
  wire sram_rst_n;
  wire enable;
  wire write;
  wire [8:0] address;

  sg13g2_tiehi u_high (.L_HI(one));
  sg13g2_tielo u_low (.L_LO(zero));
  sg13g2_buf_2 u_clock_buffer (.A(clk), .X(clk_buf));
  sg13g2_slgcp_1 u_gate (.CLK(clk_buf), .GATE(enable_in), .SCE(zero), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 u_stage1 (.CLK(clk_buf), .D(one), .RESET_B(rst_n), .Q(stage1));
  sg13g2_dfrbpq_1 u_stage2 (.CLK(clk_buf), .D(stage1), .RESET_B(one), .Q(stage2));
  sg13g2_mux2_1 u_bypass (.A0(stage2), .A1(rst_n), .S(test_mode), .X(sram_rst_n));
  sg13g2_dfrbpq_1 u_enable (.CLK(clk_buf), .D(enable_in), .RESET_B(rst_n), .Q(enable));
  sg13g2_dfrbpq_1 u_write (.CLK(gated_clk), .D(enable_in), .RESET_B(sram_rst_n), .Q(write));
  sg13g2_dfrbpq_1 \address_reg[0]  (.CLK(clk_buf), .D(address_in[0]), .RESET_B(one), .Q(address[0]));
  sg13g2_dfrbpq_1 \address_reg[1]  (.CLK(clk_buf), .D(address_in[1]), .RESET_B(one), .Q(address[1]));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK(clk_buf),
    .A_DLY(one),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable),
    .A_ADDR({ 7'h00, address[1:0] }),
    .A_DIN({ 16'hffff, 16'h0000 }),
    .A_BM({32{one}}),
    .A_DOUT(read_data),
    .A_BIST_CLK(clk),
    .A_BIST_EN(zero),
    .A_BIST_MEN(zero),
    .A_BIST_WEN(zero),
    .A_BIST_REN(zero),
    .A_BIST_ADDR(9'h000),
    .A_BIST_DIN(32'h00000000),
    .A_BIST_BM({32{one}})
  );
endmodule
