module cep_bank_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_active,
  input  logic        bist_read_port,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data
);

  logic read_access;

  // Port A reads and port B writes, in use and under test alike. The memory
  // test takes port B for its whole run and port A from its first read. A
  // read is not sent while the test holds port B, because the macro does not
  // resolve a read of the word that port B writes at the same edge.
  assign read_access = read_enable & ~bist_active;

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_access),
    .A_WEN       (1'b0),
    .A_REN       (read_access),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'h0000_0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_read_port),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_active),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   (32'hffff_ffff)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
