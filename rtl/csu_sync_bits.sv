// =============================================================================
// csu_sync_bits.sv : two-flop synchronizer of a static or Gray bus
// =============================================================================
module csu_sync_bits #(
  parameter int WIDTH = 1
) (
  // clock
  input  logic             clk,   // clock of the receiving domain
  // data
  input  logic [WIDTH-1:0] d,     // bits from a register of another domain
  output logic [WIDTH-1:0] q      // bits in this domain
);

  logic [WIDTH-1:0] sync_meta;

  // ---------------------------------------------------------------------------
  // Synchronizer stages
  // ---------------------------------------------------------------------------

  // first stage feeds only the second
  always_ff @(posedge clk) begin : sync_stages
    sync_meta <= d;
    q         <= sync_meta;
  end

endmodule
