module cep_sram_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The first stage catches a reset of any width. The second has no clear, so
  // this reset asserts and releases only at clk edges, and the registers that
  // drive SRAM pins never change between edges.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // scan test drives the reset straight from the port, through one kit mux
  // cell as in the other reset synchronizers
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
