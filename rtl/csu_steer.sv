// =============================================================================
// csu_steer.sv : one lane's copy of the steering table
// =============================================================================
module csu_steer
  import csu_pkg::*;
#(
  parameter int LANE = 0
) (
  // clock, reset
  input  logic                     clk,            // compute clock
  input  logic                     rst_n,          // synchronous reset
  // slot pipeline (edge 7)
  input  logic                     read_valid,     // a slot to read
  input  logic [2:0]               read_group,     // its range group, bin / 16
  input  logic [$clog2(SLOTS)-1:0] read_slot,      // its slot
  // configuration writes, staged beside the banks
  input  logic [3:0]               write_we,       // bank g writes in this cycle
  input  logic [4*8-1:0]           write_address,  // bank g's address at 8g+7:8g
  input  logic [4*128-1:0]         write_data,     // bank g's word at 128g+127:128g
  // bank read data
  output logic [4*128-1:0]         bank_data       // bank g at 128g+127:128g, after edge 9
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int         STEER_BANKS = 4;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] angle;        // bit 5 marks an empty slot only
  /* verilator lint_on UNUSEDSIGNAL */
  logic       read_e8;
  logic [7:0] address_e8;

  // ---------------------------------------------------------------------------
  // Read address register (edge 8)
  // ---------------------------------------------------------------------------

  // Lanes interleave: lane L takes angle LANES * slot + L. An empty slot
  // (angle 32) reads a wrapped angle; its state is zero.
  assign angle = 6'(LANES) * 6'(read_slot) + 6'(LANE);

  // read enable
  always_ff @(posedge clk) begin : read_enable
    if (!rst_n) begin
      read_e8 <= 1'b0;
    end else begin
      read_e8 <= read_valid;
    end
  end

  // range group and angle
  always_ff @(posedge clk) begin : read_address
    address_e8 <= {read_group, angle[4:0]};
  end

  // ---------------------------------------------------------------------------
  // Banks (read at edge 9)
  // ---------------------------------------------------------------------------

  // Writes come only while the block is disarmed and drained, so they never
  // meet a read; the spine stages them (csu_top, steering write port).
  for (genvar g = 0; g < STEER_BANKS; g++) begin : g_bank

    csu_sram_steer u_sram (
      .clk   (clk),
      .ce    (read_e8 | write_we[g]),
      .we    (write_we[g]),
      .addr  (write_we[g] ? write_address[8*g +: 8] : address_e8),
      .wdata (write_data[128*g +: 128]),
      .rdata (bank_data[128*g +: 128])
    );

  end

endmodule
