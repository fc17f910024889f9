module mbist_probe #(
  parameter string NAME = "",
  parameter int WORDS = 512
) (
  input logic       counting,
  input logic       read_clock,
  input logic       read_access,
  input logic [8:0] read_address,
  input logic       write_clock,
  input logic       write_access,
  input logic [8:0] write_address
);

  int reads [WORDS];
  int writes [WORDS];
  int read_total = 0;
  int write_total = 0;
  int unknown = 0;

  // Accesses are counted at the falling edge, where the macro's pins hold what
  // its next rising edge takes. The rising edge itself races the zero-delay
  // flops that drive them.
  always @(negedge read_clock) if (counting) begin
    if ($isunknown(read_access) || (read_access && $isunknown(read_address))) begin
      unknown++;
    end else if (read_access) begin
      reads[read_address]++;
      read_total++;
    end
  end

  always @(negedge write_clock) if (counting) begin
    if ($isunknown(write_access) || (write_access && $isunknown(write_address))) begin
      unknown++;
    end else if (write_access) begin
      writes[write_address]++;
      write_total++;
    end
  end

  // 1 unless every word was read and written exactly per_word times
  function automatic int report(int per_word);
    int uneven = 0;
    for (int a = 0; a < WORDS; a++)
      if (reads[a] != per_word || writes[a] != per_word)
        uneven++;
    $display("%s: %0d reads, %0d writes, %0d words not read and written %0d times each, %0d unknown samples",
             NAME, read_total, write_total, uneven, per_word, unknown);
    return uneven != 0 || unknown != 0;
  endfunction

endmodule
