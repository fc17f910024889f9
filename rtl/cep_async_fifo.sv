module cep_async_fifo (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        store_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic [4:0]  wr_read_ptr,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic [32:0] rd_data
);

  localparam int DEPTH = 16;

  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [4:0]  write_ptr_next;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_ptr;
  logic [4:0]  read_gray;
  logic [4:0]  read_ptr_next;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_ptr_delayed;
  logic [4:0]  write_ptr_seen;
  logic [32:0] store [DEPTH];

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write pointer
  assign write_ptr_next = write_ptr + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (wr_en) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // words
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic        word_load;
    logic [32:0] word;

    assign word_load = wr_en && !wr_clear && (write_ptr[3:0] == 4'(i));

    cep_clock_gate u_word_gate (
      .clk       (wr_clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge store_rst_n) begin
      if (!store_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign store[i] = word;
  end

  // read pointer seen by the writer
  cep_sync #(.WIDTH(5), .RESET_VALUE(1'b0)) u_read_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_read_ptr <= '0;
    end else if (wr_clear) begin
      wr_read_ptr <= '0;
    end else begin
      wr_read_ptr <= gray_to_binary(read_gray_sync);
    end
  end

  // read pointer
  assign read_ptr_next = read_ptr + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (rd_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (rd_en) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // write pointer seen by the reader, two registers behind its synchronizer.
  // a core reset clears the write pointer and raises the core reset request at
  // once. The extra stages let the request arrive first, so that the reader is
  // cleared before it could take the jump of the pointer for new words.
  cep_sync #(.WIDTH(5), .RESET_VALUE(1'b0)) u_write_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_ptr_delayed <= '0;
      write_ptr_seen <= '0;
    end else if (rd_clear) begin
      write_ptr_delayed <= '0;
      write_ptr_seen <= '0;
    end else begin
      write_ptr_delayed <= gray_to_binary(write_gray_sync);
      write_ptr_seen <= write_ptr_delayed;
    end
  end

  assign rd_empty = (write_ptr_seen == read_ptr);
  assign rd_data = store[read_ptr[3:0]];

endmodule
