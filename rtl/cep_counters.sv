module cep_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [3:0]  counted_inc,
  input  logic [3:0]  dropped_inc,
  input  logic        error_inc,
  output logic [31:0] counted,
  output logic [31:0] dropped,
  output logic [15:0] errors
);

  logic [3:0]  counted_pulse;
  logic [3:0]  dropped_pulse;
  logic [2:0]  counted_step;
  logic [2:0]  dropped_step;
  logic        error_step;
  logic [32:0] counted_sum;
  logic [32:0] dropped_sum;
  logic [16:0] errors_sum;
  logic        counted_clk;
  logic        dropped_clk;
  logic        errors_clk;

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  // pulses from the accumulator, then their sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_pulse <= '0;
      dropped_pulse <= '0;
      counted_step <= '0;
      dropped_step <= '0;
      error_step <= 1'b0;
    end else begin
      counted_pulse <= counted_inc;
      dropped_pulse <= dropped_inc;
      counted_step <= ones(counted_pulse);
      dropped_step <= ones(dropped_pulse);
      error_step <= error_inc;
    end
  end

  assign counted_sum = {1'b0, counted} + {30'd0, counted_step};
  assign dropped_sum = {1'b0, dropped} + {30'd0, dropped_step};
  assign errors_sum = {1'b0, errors} + {16'd0, error_step};

  // saturating counters
  cep_clock_gate u_counted_gate (
    .clk       (clk),
    .enable    (clear || (counted_step != 3'd0)),
    .scan_en   (scan_en),
    .gated_clk (counted_clk)
  );

  always_ff @(posedge counted_clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else if (clear) begin
      counted <= '0;
    end else if (counted_sum[32]) begin
      counted <= '1;
    end else begin
      counted <= counted_sum[31:0];
    end
  end

  cep_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (clear || (dropped_step != 3'd0)),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (clear) begin
      dropped <= '0;
    end else if (dropped_sum[32]) begin
      dropped <= '1;
    end else begin
      dropped <= dropped_sum[31:0];
    end
  end

  cep_clock_gate u_errors_gate (
    .clk       (clk),
    .enable    (clear || error_step),
    .scan_en   (scan_en),
    .gated_clk (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (clear) begin
      errors <= '0;
    end else if (errors_sum[16]) begin
      errors <= '1;
    end else begin
      errors <= errors_sum[15:0];
    end
  end

endmodule
