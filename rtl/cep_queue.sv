module cep_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [CW-1:0]    count;
  logic [WIDTH-1:0] entries [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CW'(push) - CW'(pop);
      credit <= pop;
    end
  end

  assign filled = count != '0;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    cep_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == PW'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign entries[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == PW'(i)) begin
        head = entries[i];
      end
    end
  end

endmodule
