// =============================================================================
// csu_sram_state.sv : patch state bank, 256 x 64 SRAM wrapper
// =============================================================================
module csu_sram_state (
  // clock
  input  logic        clk,    // compute clock
  // access
  input  logic        ce,     // chip enable
  input  logic        we,     // write enable
  input  logic [7:0]  addr,   // word address
  input  logic [63:0] wdata,  // write data, two patch states
  output logic [63:0] rdata   // read data, valid after the read edge
);

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
