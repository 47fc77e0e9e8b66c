// =============================================================================
// fakeram_256x64.sv : behavioural 256 x 64 single-port SRAM
// =============================================================================
module fakeram_256x64 (
  // read port
  output logic [63:0] rd_out,   // read data, valid after a read edge
  // access
  input  logic [7:0]  addr_in,  // word address
  input  logic        we_in,    // write enable
  input  logic [63:0] wd_in,    // write data
  input  logic        clk,      // memory clock
  input  logic        ce_in     // chip enable
);

  logic [63:0] mem [256];

  // single-port access
  // A write stores wd_in as given. Read data is unknown after a write or an
  // idle cycle, as on the macro.
  always_ff @(posedge clk) begin : access
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out       <= mem[addr_in];
      end
    end else begin
      rd_out         <= 'x;
    end
  end

endmodule
