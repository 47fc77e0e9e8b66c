// =============================================================================
// csu_reset_sync.sv : two-flop synchronizer of the reset pin
// =============================================================================
module csu_reset_sync (
  // clock
  input  logic clk,         // clock of the receiving domain
  // reset
  input  logic rst_pin_n,   // reset pin, asynchronous, active low
  output logic rst_sync_n   // reset for this domain, active low
);

  logic rst_meta_n;

  // ---------------------------------------------------------------------------
  // Synchronizer stages
  // ---------------------------------------------------------------------------

  // Both edges of the pin pass through two flops without an asynchronous reset,
  // so that every flop of the block can be a plain scan flop.
  always_ff @(posedge clk) begin : sync_stages
    rst_meta_n <= rst_pin_n;
    rst_sync_n <= rst_meta_n;
  end

endmodule
