module cep_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  output logic        credit,
  input  logic        in_valid,
  input  logic [31:0] in_entry,
  input  logic [10:0] in_col,
  input  logic [10:0] in_row,
  output logic        pos_valid,
  input  logic        pos_ready,
  output logic [20:0] pos_x,
  output logic [20:0] pos_y
);

  // an event issued to the map arrives three cycles later and cannot be held
  // on the way, so its place is reserved at issue. three in flight and one on
  // the port take four places, and the fifth keeps one event per cycle because
  // the count sees a pop one cycle late.
  localparam int PLACES = 5;

  logic [2:0]       reserved;
  logic             pop;
  logic [20:0]      position_x;
  logic [20:0]      position_y;
  logic [41:0]      incoming;
  logic [3:0][41:0] buffer;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             buffer_empty;
  logic             head_free;
  logic             head_from_buffer;
  logic             head_from_input;
  logic             head_load;
  logic             push;
  logic             head_clk;
  logic [3:0]       entry_clk;

  // reservation count
  assign pop = pos_valid & pos_ready;
  assign credit = reserved < 3'(PLACES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue != pop) begin
      reserved <= issue ? reserved + 3'd1 : reserved - 3'd1;
    end
  end

  // pixel in 1/256 pixel plus signed map offset
  assign position_x = {2'b00, in_col, 8'd0} + {{5{in_entry[15]}}, in_entry[15:0]};
  assign position_y = {2'b00, in_row, 8'd0} + {{5{in_entry[31]}}, in_entry[31:16]};
  assign incoming = {position_y, position_x};

  // queue control
  assign buffer_empty = count == 3'd0;
  assign head_free = ~pos_valid | pop;
  assign head_from_buffer = head_free & ~buffer_empty;
  assign head_from_input = head_free & buffer_empty & in_valid;
  assign head_load = head_from_buffer | head_from_input;
  assign push = in_valid & ~head_from_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        pos_valid <= ~buffer_empty | in_valid;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_from_buffer) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push != head_from_buffer) begin
        count <= push ? count + 3'd1 : count - 3'd1;
      end
    end
  end

  // buffer entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [41:0] word;

    cep_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= incoming;
      end
    end

    assign buffer[i] = word;
  end

  // output register
  cep_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_x <= '0;
      pos_y <= '0;
    end else if (buffer_empty) begin
      pos_x <= incoming[20:0];
      pos_y <= incoming[41:21];
    end else begin
      pos_x <= buffer[read_pointer][20:0];
      pos_y <= buffer[read_pointer][41:21];
    end
  end

endmodule
