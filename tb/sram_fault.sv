package sram_fault_pkg;

  function automatic bit has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // the mbist_fail bit of the SRAM at this path, or -1
  function automatic int fail_bit(string path);
    for (int q = 0; q < 4; q++)
      if (has(path, $sformatf("u_quad%0d.", q)))
        return q;
    for (int b = 0; b < 16; b++)
      if (has(path, $sformatf("g_bank[%0d].", b)))
        return 4 + b;
    return -1;
  endfunction

  // +fault_value gives the level, +fault_sram one SRAM by its fail bit, else every SRAM
  function automatic bit chosen(string path, output logic value);
    int sram;
    int level;
    value = 1'b0;
    if (!$value$plusargs("fault_value=%d", level))
      return 0;
    value = level[0];
    sram = -1;
    void'($value$plusargs("fault_sram=%d", sram));
    if (fail_bit(path) < 0) begin
      $display("ERROR bench: no mbist_fail bit for the SRAM at %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    return sram < 0 || sram == fail_bit(path);
  endfunction

endpackage

// read data bit held
module sram_fault_map;
  logic value;
  initial
    if (sram_fault_pkg::chosen($sformatf("%m"), value)) begin
      $display("read data bit 5 held at %b in %m", value);
      force RM_IHPSG13_1P_512x32_c2_bm_bist.A_DOUT[5] = value;
    end
endmodule

// port A is the bank's read port
module sram_fault_bank;
  logic value;
  initial
    if (sram_fault_pkg::chosen($sformatf("%m"), value)) begin
      $display("read data bit 21 held at %b in %m", value);
      force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[21] = value;
    end
endmodule

// These binds reach inside the design, which the main bench may not, so the
// file belongs to the fault bench alone.
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_fault_map u_fault ();
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_fault_bank u_fault ();
