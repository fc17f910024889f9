module cep_map_sram (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic enable;
  logic bist_enable;

  assign enable = write | read;
  assign bist_enable = bist_write | bist_read;

  // whole words only, so every bit-mask pin is held at 1
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
