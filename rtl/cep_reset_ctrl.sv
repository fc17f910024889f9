module cep_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic ro_clk,
  input  logic ro_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic ro_side_rst_n,
  output logic store_rst_n,
  output logic sram_rst_n,
  output logic core_link,
  output logic ro_down,
  output logic ro_link,
  output logic core_down
);

  logic core_request;
  logic core_request_ro;
  logic core_acknowledge;
  logic core_acknowledge_core;
  logic ro_request;
  logic ro_request_core;
  logic ro_acknowledge;
  logic ro_acknowledge_ro;

  // domain resets
  cep_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cep_reset_sync u_ro_reset (
    .clk       (ro_clk),
    .rst_n_in  (ro_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ro_side_rst_n)
  );

  // the FIFO words are written on clk but reset by the readout reset, so
  // that a core reset leaves intact the words the ro_clk side may still read.
  cep_reset_sync u_store_reset (
    .clk       (clk),
    .rst_n_in  (ro_rst_n),
    .test_mode (test_mode),
    .rst_n_out (store_rst_n)
  );

  // the banks drive their SRAMs' pins, so their reset changes only at clk edges
  cep_sram_reset u_sram_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sram_rst_n)
  );

  // core reset request, held until the ro_clk side answers or is in reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
    end else if (core_acknowledge_core || ro_request_core) begin
      core_request <= 1'b0;
    end
  end

  cep_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_request_sync (
    .clk      (ro_clk),
    .rst_n    (ro_side_rst_n),
    .async_in (core_request),
    .sync_out (core_request_ro)
  );

  always_ff @(posedge ro_clk or negedge ro_side_rst_n) begin
    if (!ro_side_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= core_request_ro;
    end
  end

  cep_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_acknowledge_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (core_acknowledge),
    .sync_out (core_acknowledge_core)
  );

  // readout reset request, the same handshake in the other direction
  always_ff @(posedge ro_clk or negedge ro_side_rst_n) begin
    if (!ro_side_rst_n) begin
      ro_request <= 1'b1;
    end else if (ro_acknowledge_ro || core_request_ro) begin
      ro_request <= 1'b0;
    end
  end

  cep_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ro_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ro_request),
    .sync_out (ro_request_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ro_acknowledge <= 1'b0;
    end else begin
      ro_acknowledge <= ro_request_core;
    end
  end

  cep_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ro_acknowledge_sync (
    .clk      (ro_clk),
    .rst_n    (ro_side_rst_n),
    .async_in (ro_acknowledge),
    .sync_out (ro_acknowledge_ro)
  );

  // link state of each side
  assign core_link = !core_request && !core_acknowledge_core && !ro_request_core && !ro_acknowledge;
  assign ro_down = ro_request_core;
  assign ro_link = !ro_request && !ro_acknowledge_ro && !core_request_ro && !core_acknowledge;
  assign core_down = core_request_ro;

endmodule
