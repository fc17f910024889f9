module cep_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        bist_active,
  output logic        bist_read_port,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_wdata,
  input  logic [31:0] bist_rdata,
  output logic        done,
  output logic        fail
);

  // march elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  // Element 0 only writes, so a two-port macro's read port is taken only from
  // element 1 on (bist_read_port). The bank holds back its own reads while
  // bist_active, so none meets a write of this test.

  logic        mode;
  logic        start;
  logic        start_last;
  logic        start_rise;
  logic [2:0]  element;
  logic        second;
  logic        data;
  logic        finishing;
  logic        single_operation;
  logic        descending;
  logic        element_end;
  logic        run_end;
  logic [2:0]  next_element;
  logic        next_second;
  logic [8:0]  next_address;
  logic        next_background;
  logic        check_first;
  logic        check_expected_first;
  logic        check_second;
  logic        check_expected_second;
  logic [31:0] read_word;
  logic        read_clk;
  logic        mismatch;

  // inputs registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
    end else begin
      mode <= mbist_mode;
    end
  end

  // The start edge registers have no reset, so a start held at 1 through a
  // core reset is not seen as a new rising edge after it.
  always_ff @(posedge clk) begin
    start <= mbist_start;
    start_last <= start;
  end

  assign start_rise = mode & start & ~start_last;

  // sequence
  assign single_operation = element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = descending ? bist_addr == 9'd0 : bist_addr == 9'd511;
  assign run_end = (single_operation || second) && element_end && element == 3'd5;

  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_address = bist_addr;
    if (!single_operation && !second) begin
      next_second = 1'b1;
    end else if (!element_end) begin
      next_address = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
    end
  end

  // first operation reads 1 in elements 2 and 4, the second writes the complement
  assign next_background = next_element == 3'd2 || next_element == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_read_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      second <= 1'b0;
      data <= 1'b0;
      finishing <= 1'b0;
    end else if (!mode) begin
      bist_active <= 1'b0;
      bist_read_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      finishing <= 1'b0;
    end else if (start_rise) begin
      bist_active <= 1'b1;
      bist_read_port <= 1'b0;
      bist_write <= 1'b1;
      bist_read <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      second <= 1'b0;
      data <= 1'b0;
      finishing <= 1'b0;
    end else if (bist_active && run_end) begin
      bist_active <= 1'b0;
      bist_read_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      finishing <= 1'b1;
    end else if (bist_active) begin
      bist_addr <= next_address;
      element <= next_element;
      second <= next_second;
      bist_read_port <= next_element != 3'd0;
      bist_write <= next_element == 3'd0 || next_second;
      bist_read <= next_element != 3'd0 && !next_second;
      data <= next_background ^ next_second;
    end else if (finishing && !check_first && !check_second) begin
      finishing <= 1'b0;
    end
  end

  assign bist_wdata = {32{data}};

  // checks: data leaves the macro after the read edge and is registered one
  // edge later, then compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_expected_first <= 1'b0;
      check_second <= 1'b0;
      check_expected_second <= 1'b0;
    end else begin
      check_first <= bist_read;
      check_expected_first <= data;
      check_second <= check_first;
      check_expected_second <= check_expected_first;
    end
  end

  // Only the cycle that carries read data loads the register, through a clock
  // gate, so the macro's read path keeps no logic and an idle macro's unknown
  // output never reaches a flop.
  cep_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (check_first),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= bist_rdata;
    end
  end

  assign mismatch = read_word != {32{check_expected_second}};

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!mode || start_rise) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check_second && mismatch) begin
        fail <= 1'b1;
      end
      if (finishing && !check_first && !check_second) begin
        done <= 1'b1;
      end
    end
  end

endmodule
