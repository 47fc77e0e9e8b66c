// =============================================================================
// csu_sram_steer.sv : steering bank, 256 x 128 SRAM wrapper
// =============================================================================
module csu_sram_steer (
  // clock
  input  logic         clk,    // compute clock
  // access
  input  logic         ce,     // chip enable
  input  logic         we,     // write enable
  input  logic [7:0]   addr,   // word address
  input  logic [127:0] wdata,  // write data, four channel coefficients
  output logic [127:0] rdata   // read data, valid after the read edge
);

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
