module cep_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      lane_push,
  input  logic [3:0][9:0] lane_entry,
  output logic [3:0]      credit_return,
  input  logic            clear_start,
  output logic            clear_busy,
  input  logic            read_select,
  input  logic [8:0]      read_word,
  output logic            read_valid,
  output logic [31:0]     read_data,
  output logic            idle,
  input  logic            mbist_mode,
  input  logic            mbist_start,
  output logic            mbist_done,
  output logic            mbist_fail
);

  logic [3:0]       filled;
  logic [3:0][9:0]  head;
  logic [3:0]       pop;
  logic [3:0]       grant;
  logic [1:0]       last;
  logic             pick;
  logic [9:0]       picked;

  logic             r_access;
  logic             r_update;
  logic             r_read;
  logic [8:0]       r_word;
  logic             r_half;
  logic             r_clk;

  logic             a_update;
  logic             a_read;
  logic             a_unsent;
  logic [8:0]       a_word;
  logic             a_half;
  logic             a_clk;
  logic             hit_w;
  logic             hit_w2;
  logic             hit_w3;

  logic             d_update;
  logic             d_read;
  logic             d_unsent;
  logic [8:0]       d_word;
  logic             d_half;
  logic [2:0]       d_forward;
  logic [31:0]      d_data;
  logic             d_clk;
  logic [31:0]      sram_data;
  logic [31:0]      base;
  logic [15:0]      count;
  logic [15:0]      bumped;
  logic [31:0]      merged;

  logic             clear_request;
  logic             clearing;
  logic             clear_next;
  logic             w_valid;
  logic [8:0]       w_word;
  logic [31:0]      w_data;
  logic             w_word_clk;
  logic             w_data_clk;
  logic             w2_valid;
  logic [8:0]       w2_word;
  logic [31:0]      w2_data;
  logic             w2_clk;
  logic [31:0]      w3_data;
  logic             w3_clk;

  logic             bist_active;
  logic             bist_read_port;
  logic             bist_read;
  logic             bist_write;
  logic [8:0]       bist_address;
  logic [31:0]      bist_data;

  // one queue per source
  for (genvar q = 0; q < 4; q++) begin : g_queue
    cep_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_push[q]),
      .push_entry (lane_entry[q]),
      .pop        (pop[q]),
      .filled     (filled[q]),
      .head       (head[q]),
      .credit     (credit_return[q])
    );
  end

  // round-robin pick, readout reads first
  always_comb begin
    grant = '0;
    for (int k = 1; k <= 4; k++) begin
      if (grant == '0 && filled[2'(last + 2'(k))]) begin
        grant[2'(last + 2'(k))] = 1'b1;
      end
    end
  end

  assign pick = |filled & ~read_select;
  assign pop = grant & {4{~read_select}};

  always_comb begin
    picked = '0;
    for (int q = 0; q < 4; q++) begin
      picked = picked | (head[q] & {10{grant[q]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (pick) begin
      last <= {grant[3] | grant[2], grant[3] | grant[1]};
    end
  end

  // R: port A address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_access <= 1'b0;
      r_update <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_access <= pick | read_select;
      r_update <= pick;
      r_read <= read_select;
    end
  end

  cep_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (pick | read_select),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_word <= '0;
      r_half <= 1'b0;
    end else begin
      r_word <= read_select ? read_word : picked[9:1];
      r_half <= picked[0];
    end
  end

  // A: macro access, forward compares for the next stage. A readout read that
  // the wrapper holds back while the memory test owns port B returns 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_update <= 1'b0;
      a_read <= 1'b0;
      a_unsent <= 1'b0;
    end else begin
      a_update <= r_update;
      a_read <= r_read;
      a_unsent <= r_read & bist_active;
    end
  end

  cep_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (r_access),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_word <= '0;
      a_half <= 1'b0;
    end else begin
      a_word <= r_word;
      a_half <= r_half;
    end
  end

  // in the next cycle D, W and W2 move on to W, W2 and W3
  assign hit_w = d_update & (a_word == d_word);
  assign hit_w2 = w_valid & (a_word == w_word);
  assign hit_w3 = w2_valid & (a_word == w2_word);

  // D: read data straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_update <= 1'b0;
      d_read <= 1'b0;
      d_unsent <= 1'b0;
    end else begin
      d_update <= a_update;
      d_read <= a_read;
      d_unsent <= a_unsent;
    end
  end

  cep_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (a_update | a_read),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_data <= '0;
      d_word <= '0;
      d_half <= 1'b0;
      d_forward <= '0;
    end else begin
      d_data <= sram_data;
      d_word <= a_word;
      d_half <= a_half;
      d_forward <= {hit_w, ~hit_w & hit_w2, ~hit_w & ~hit_w2 & hit_w3};
    end
  end

  // collision loop: youngest write first, then a saturating increment
  always_comb begin
    case (d_forward)
      3'b100: base = w_data;
      3'b010: base = w2_data;
      3'b001: base = w3_data;
      default: base = d_data;
    endcase
  end

  assign count = d_half ? base[31:16] : base[15:0];
  assign bumped = &count ? count : count + 16'd1;
  assign merged = d_half ? {bumped, base[15:0]} : {base[31:16], bumped};

  // clear engine, one word a cycle through W
  assign clear_next = clear_request | (clearing & ~(&w_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      clearing <= 1'b0;
      w_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      clear_request <= clear_start;
      clearing <= clear_next;
      w_valid <= d_update | clear_next;
      w2_valid <= w_valid;
    end
  end

  assign clear_busy = clear_request | clearing;

  // W: port B write
  cep_clock_gate u_w_word_gate (
    .clk       (clk),
    .enable    (d_update | clear_request | clearing),
    .scan_en   (scan_en),
    .gated_clk (w_word_clk)
  );

  always_ff @(posedge w_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_word <= '0;
    end else if (clear_request) begin
      w_word <= '0;
    end else if (clearing) begin
      w_word <= w_word + 9'd1;
    end else begin
      w_word <= d_word;
    end
  end

  cep_clock_gate u_w_data_gate (
    .clk       (clk),
    .enable    (d_update | clear_request),
    .scan_en   (scan_en),
    .gated_clk (w_data_clk)
  );

  always_ff @(posedge w_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_data <= '0;
    end else if (clear_request) begin
      w_data <= '0;
    end else begin
      w_data <= merged;
    end
  end

  // W2 and W3: writes still landing
  cep_clock_gate u_w2_gate (
    .clk       (clk),
    .enable    (w_valid),
    .scan_en   (scan_en),
    .gated_clk (w2_clk)
  );

  always_ff @(posedge w2_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_word <= '0;
      w2_data <= '0;
    end else begin
      w2_word <= w_word;
      w2_data <= w_data;
    end
  end

  cep_clock_gate u_w3_gate (
    .clk       (clk),
    .enable    (w2_valid),
    .scan_en   (scan_en),
    .gated_clk (w3_clk)
  );

  always_ff @(posedge w3_clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_data <= '0;
    end else begin
      w3_data <= w2_data;
    end
  end

  // readout return and drain state
  assign read_valid = d_read;
  assign read_data = d_data & {32{d_read & ~d_unsent}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|filled) & ~r_update & ~a_update & ~d_update & ~(w_valid & ~clearing);
    end
  end

  // memory
  cep_bank_sram u_sram (
    .clk            (clk),
    .read_enable    (r_access),
    .read_address   (r_word),
    .read_data      (sram_data),
    .write_enable   (w_valid),
    .write_address  (w_word),
    .write_data     (w_data),
    .bist_active    (bist_active),
    .bist_read_port (bist_read_port),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data)
  );

  cep_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .bist_active    (bist_active),
    .bist_read_port (bist_read_port),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_address),
    .bist_wdata     (bist_data),
    .bist_rdata     (sram_data),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

endmodule
