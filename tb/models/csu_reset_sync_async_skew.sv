`timescale 1ns/100fs
// =============================================================================
// csu_reset_sync_async_skew.sv : reset synchronizer model with late release
// =============================================================================
// Stands in for csu_reset_sync_async in the command FIFO's crossing check.
// The pin clears both stages at once; a release that comes within
// RECOVERY_NS before an edge is taken by that edge or by the next, at random.
module csu_reset_sync_async (
  // clock
  input  logic clk,         // clock of the receiving domain
  // reset
  input  logic rst_pin_n,   // reset pin, asynchronous, active low
  output logic rst_sync_n = 1'b1  // reset for this domain, active low
);

  localparam realtime RECOVERY_NS = 0.050;

  // Both stages start high, so that the pin's first fall is an edge that
  // this model and the flops that its output sets or clears all see, as
  // the cells see the pin's low level from power-up.
  logic    rst_meta_n   = 1'b1;
  realtime release_time = -1.0;

  // ---------------------------------------------------------------------------
  // Synchronizer stages
  // ---------------------------------------------------------------------------

  // time of the last release
  always @(posedge rst_pin_n) begin : release_watch
    release_time = $realtime;
  end

  // cleared by the pin, released through both stages
  always @(posedge clk or negedge rst_pin_n) begin : sync_stages
    if (!rst_pin_n) begin
      rst_meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      if ($realtime - release_time < RECOVERY_NS) begin
        rst_meta_n <= 1'($urandom_range(1));
      end else begin
        rst_meta_n <= 1'b1;
      end
      rst_sync_n <= rst_meta_n;
    end
  end

endmodule
