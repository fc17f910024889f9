package sram_collision_pkg;

  int watched;
  longint test_writes;
  longint held_reads;
  longint collisions;

endpackage

// A port-A read and a port-B write of one word at one edge are not resolved
// by the bank SRAM, although its model returns the old word. Only the memory
// test's writes are compared, because the bank's read-modify-write meets its
// own writes on one word by design and forwards around them.
module sram_collision_bank (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic [8:0] A_ADDR,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic [8:0] B_BIST_ADDR
);

  logic read;
  logic [8:0] read_address;
  logic write;
  bit settled;

  // pins as they stand just before each edge, as the macro samples them
  clocking pins @(posedge A_CLK);
    input A_MEN, A_REN, A_ADDR, A_BIST_EN, A_BIST_MEN, A_BIST_REN, A_BIST_ADDR;
    input B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_ADDR;
  endclocking

  initial
    sram_collision_pkg::watched++;

  always @(pins) begin
    if (pins.A_BIST_EN === 1'b1) begin
      read = pins.A_BIST_MEN & pins.A_BIST_REN;
      read_address = pins.A_BIST_ADDR;
    end else if (pins.A_BIST_EN === 1'b0) begin
      read = pins.A_MEN & pins.A_REN;
      read_address = pins.A_ADDR;
    end else begin
      read = (pins.A_BIST_MEN & pins.A_BIST_REN) | (pins.A_MEN & pins.A_REN);
      read_address = 'x;
    end
    write = pins.B_BIST_EN & pins.B_BIST_MEN & pins.B_BIST_WEN;

    if (write === 1'b1)
      sram_collision_pkg::test_writes++;
    if (pins.B_BIST_EN === 1'b1 && read === 1'b1)
      sram_collision_pkg::held_reads++;

    // An unknown enable or address counts, since it may be a collision. Edges
    // before the core reset has reached the test's enable are skipped,
    // because every pin is still unknown there.
    if (!$isunknown(pins.B_BIST_EN))
      settled = 1;
    if (settled && write !== 1'b0 && read !== 1'b0
        && (read_address === pins.B_BIST_ADDR || $isunknown({read_address, pins.B_BIST_ADDR}))) begin
      sram_collision_pkg::collisions++;
      if (sram_collision_pkg::collisions <= 20)
        $display("ERROR collision %0.2f ns in %m: port-A read %b of word %0d and memory test write %b of word %0d at one edge",
                 $realtime, read, read_address, write, pins.B_BIST_ADDR);
    end
  end

endmodule

module sram_collision_report;

  final begin
    $display("sram collision watch: %0d SRAMs watched, %0d memory-test writes, %0d port-A reads with the test holding port B, %0d collisions",
             sram_collision_pkg::watched, sram_collision_pkg::test_writes, sram_collision_pkg::held_reads,
             sram_collision_pkg::collisions);
    if (sram_collision_pkg::watched == 0)
      $display("ERROR collision watch: no bank SRAM found");
    else if (sram_collision_pkg::test_writes == 0)
      $display("ERROR collision watch: no memory-test write seen");
  end

endmodule

// These binds reach inside the design, which the main bench may not, so the
// file belongs to its own runs.
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_collision_bank u_collision (.*);
bind cep_top sram_collision_report u_collision_report ();
