module cep_mbist_ctrl #(
  parameter int N_BANKS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  input  logic               mbist_start,
  output logic               memory_test,
  output logic               memory_test_start,
  input  logic [3:0]         quad_done,
  input  logic [3:0]         quad_fail,
  input  logic               bank_done,
  input  logic [N_BANKS-1:0] bank_fail,
  output logic               mbist_done,
  output logic [3+N_BANKS:0] mbist_fail
);

  logic [4:0] done_q;

  // requests out
  // The two request registers have no reset: the mode then holds the streams
  // through a core reset, and a start held at 1 through it is not a new edge.
  always_ff @(posedge clk) begin
    memory_test <= mbist_mode;
    memory_test_start <= mbist_start;
  end

  // results back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      done_q <= {bank_done, quad_done};
      mbist_done <= &done_q;
      mbist_fail <= {bank_fail, quad_fail};
    end
  end

endmodule
