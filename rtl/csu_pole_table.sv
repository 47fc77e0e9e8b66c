// =============================================================================
// csu_pole_table.sv : per-angle AR(1) poles, one read port per lane
// =============================================================================
module csu_pole_table
  import csu_pkg::*;
(
  // clock, reset, test
  input  logic                 clk,         // compute clock
  input  logic                 rst_n,       // synchronous reset
  input  logic                 scan_en,     // clock-gate test enable
  // write port from the parser
  input  logic                 pole_we,     // write one pole
  input  logic [4:0]           pole_angle,  // angle written
  input  logic [23:0]          pole_data,   // c_I at 23:12, c_Q at 11:0
  // read ports, one per lane
  input  logic [LANES*5-1:0]   read_angle,  // angle of lane L at 5L+4:5L
  output logic [LANES*24-1:0]  read_pole    // pole of lane L at 24L+23:24L
);

  logic        clk_table;
  logic        table_enable;
  logic [23:0] pole [ANGLES];

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  assign table_enable = pole_we | ~rst_n;

  csu_clock_gate u_gate (
    .clk       (clk),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_table)
  );

  // ---------------------------------------------------------------------------
  // Table registers
  // ---------------------------------------------------------------------------

  // pole write
  always_ff @(posedge clk_table) begin : table_write
    if (!rst_n) begin
      for (int a = 0; a < ANGLES; a++) begin
        pole[a] <= '0;
      end
    end else if (pole_we) begin
      pole[pole_angle] <= pole_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // The lane registers the selected pole.
  always_comb begin : table_read
    for (int l = 0; l < LANES; l++) begin
      read_pole[24*l +: 24] = pole[read_angle[5*l +: 5]];
    end
  end

endmodule
