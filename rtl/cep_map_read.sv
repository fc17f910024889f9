module cep_map_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_test,
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [8:0]  map_addr,
  input  logic [31:0] map_data,
  output logic        write_pending,
  input  logic        issue,
  input  logic [8:0]  in_address,
  input  logic [10:0] in_col,
  input  logic [10:0] in_row,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data,
  output logic        out_valid,
  output logic [31:0] out_entry,
  output logic [10:0] out_col,
  output logic [10:0] out_row
);

  logic        write_accept;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        request_clk;
  logic        address_load;
  logic        address_clk;
  logic        data_clk;
  logic [21:0] pin_pixel;
  logic        pin_clk;
  logic        access_valid;
  logic [21:0] access_pixel;
  logic        access_clk;
  logic        result_clk;

  // map write port
  assign write_accept = map_valid & map_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      map_ready <= ~memory_test;
      write_pending <= write_accept;
    end
  end

  cep_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= map_addr;
      write_data <= map_data;
    end
  end

  // registers at the SRAM pins, a pending write wins because the pipeline
  // never issues while one is pending
  assign address_load = write_pending | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_write <= write_pending;
      sram_read <= issue;
    end
  end

  cep_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
    end else if (write_pending) begin
      sram_address <= write_address;
    end else begin
      sram_address <= in_address;
    end
  end

  cep_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= write_data;
    end
  end

  // pixel beside the address
  cep_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_pixel <= '0;
    end else begin
      pin_pixel <= {in_row, in_col};
    end
  end

  // access cycle, never stalled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      access_valid <= sram_read;
      out_valid <= access_valid;
    end
  end

  cep_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (sram_read),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pixel <= '0;
    end else begin
      access_pixel <= pin_pixel;
    end
  end

  // read data registered straight from the macro
  cep_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entry <= '0;
      out_col <= '0;
      out_row <= '0;
    end else begin
      out_entry <= sram_read_data;
      out_col <= access_pixel[10:0];
      out_row <= access_pixel[21:11];
    end
  end

endmodule
