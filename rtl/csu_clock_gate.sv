// =============================================================================
// csu_clock_gate.sv : integrated clock gate wrapper
// =============================================================================
module csu_clock_gate (
  // clock and enables
  input  logic clk,        // free-running clock
  input  logic enable,     // functional enable, sampled while clk is low
  input  logic scan_en,    // test enable, forces the clock on
  // gated clock
  output logic clk_gated   // gated clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
