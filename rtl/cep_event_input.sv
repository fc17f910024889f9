module cep_event_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         memory_test,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [249:0] ev_patch,
  input  logic [10:0]  ev_col,
  input  logic [10:0]  ev_row,
  input  logic         advance,
  output logic         out_valid,
  output logic [249:0] out_patch,
  output logic [10:0]  out_col,
  output logic [10:0]  out_row
);

  logic         accept;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [271:0] port_word;
  logic [271:0] skid_word;
  logic [271:0] main_word;
  logic         main_clk;
  logic         skid_clk;

  // transfer and buffer control
  assign accept = ev_valid & ev_ready;
  assign main_free = advance | ~out_valid;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~main_free & accept;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  assign port_word = {ev_row, ev_col, ev_patch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ev_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ev_ready <= ~skid_valid_next & ~memory_test;
    end
  end

  // skid register
  cep_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= port_word;
    end
  end

  // main register
  cep_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_word <= '0;
    end else if (skid_valid) begin
      main_word <= skid_word;
    end else begin
      main_word <= port_word;
    end
  end

  assign out_patch = main_word[249:0];
  assign out_col = main_word[260:250];
  assign out_row = main_word[271:261];

endmodule
