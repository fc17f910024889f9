module cep_ro_port (
  input  logic        ro_clk,
  input  logic        ro_rst_n,
  input  logic        scan_en,
  input  logic        link,
  input  logic        core_down,
  input  logic        memory_test,

  input  logic        fifo_empty,
  input  logic [32:0] fifo_data,
  output logic        fifo_pop,

  output logic        ro_valid,
  input  logic        ro_ready,
  output logic [31:0] ro_data,
  output logic        ro_last
);

  localparam logic [31:0] ABORT_FLAG = 32'h8000_0000;

  logic        memory_test_ro;
  logic        output_free;
  logic        frame_open;
  logic        abort_pending;
  logic [1:0]  abort_word;
  logic        abort_load;
  logic        load;
  logic        data_clk;
  logic [31:0] next_data;
  logic        next_last;

  cep_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_memory_test_sync (
    .clk      (ro_clk),
    .rst_n    (ro_rst_n),
    .async_in (memory_test),
    .sync_out (memory_test_ro)
  );

  // output register is free at the next edge
  assign output_free = !ro_valid || ro_ready;

  assign fifo_pop = link && !memory_test_ro && !fifo_empty && !abort_pending && output_free;
  assign abort_load = abort_pending && output_free;
  assign load = fifo_pop || abort_load;

  // aborted trailer after a core reset
  always_comb begin
    if (abort_pending) begin
      next_data = (abort_word == 2'd2) ? ABORT_FLAG : 32'd0;
      next_last = (abort_word == 2'd2);
    end else begin
      next_data = fifo_data[31:0];
      next_last = fifo_data[32];
    end
  end

  // a frame is open from its first word on the outputs until its last word
  // reaches them. A core reset seen while a frame is open ends it with the
  // aborted trailer behind the word now on the outputs.
  always_ff @(posedge ro_clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      frame_open <= 1'b0;
      abort_pending <= 1'b0;
      abort_word <= '0;
    end else if (core_down && frame_open && !abort_pending) begin
      frame_open <= 1'b0;
      abort_pending <= 1'b1;
      abort_word <= '0;
    end else if (abort_load) begin
      abort_pending <= (abort_word != 2'd2);
      abort_word <= abort_word + 2'd1;
    end else if (fifo_pop) begin
      frame_open <= !fifo_data[32];
    end
  end

  // output register
  always_ff @(posedge ro_clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      ro_valid <= 1'b0;
    end else if (load) begin
      ro_valid <= 1'b1;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

  cep_clock_gate u_data_gate (
    .clk       (ro_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      ro_data <= '0;
      ro_last <= 1'b0;
    end else begin
      ro_data <= next_data;
      ro_last <= next_last;
    end
  end

endmodule
