module cep_bank_map #(
  parameter int N_BANKS = 8
) (
  input  logic [6:0]         pair,
  input  logic [5:0]         row,
  output logic [N_BANKS-1:0] bank,
  output logic [8:0]         word
);

  logic [7:0] diagonal;
  logic [7:0] remainder;

  // pairs rotate by one bank a row
  assign diagonal = {1'b0, pair} + {2'b00, row};
  assign remainder = diagonal % 8'(N_BANKS);

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      bank[b] = remainder == 8'(b);
    end
  end

  // pair stays below 8 N, so the column fits in three bits
  assign word = {row, 3'(pair / 7'(N_BANKS))};

endmodule
