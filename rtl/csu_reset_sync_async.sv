// =============================================================================
// csu_reset_sync_async.sv : reset synchronizer with asynchronous assertion
// =============================================================================
module csu_reset_sync_async (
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

  // The pin clears both flops at once, so that the domain is in reset from
  // the pin's fall even while its clock is stopped; the release passes
  // through both flops. The kit has no scan flop with an asynchronous clear:
  // the layout puts a scan multiplexer in front of each flop, which puts it
  // on a chain, and the tester holds rst_n high while shifting.
  always_ff @(posedge clk or negedge rst_pin_n) begin : sync_stages
    if (!rst_pin_n) begin
      rst_meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rst_sync_n <= rst_meta_n;
    end
  end

endmodule
