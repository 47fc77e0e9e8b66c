`timescale 1ns/100fs
// =============================================================================
// csu_sync_bits_skew.sv : synchronizer model with skew and metastability
// =============================================================================
// Stands in for csu_sync_bits in the command FIFO's crossing check. The
// first stage takes each bit as it was a fixed delay before the edge, drawn
// per bit from MIN_DELAY_NS to +skew_ps= (default 600 ps); a bit whose
// change lies within APERTURE_NS of that instant takes the old or the new
// value at random.
module csu_sync_bits #(
  parameter int WIDTH = 1
) (
  // clock
  input  logic             clk,   // clock of the receiving domain
  // data
  input  logic [WIDTH-1:0] d,     // bits from a register of another domain
  output logic [WIDTH-1:0] q      // bits in this domain
);

  localparam int      HISTORY     = 16;
  localparam realtime MIN_DELAY_NS = 0.030;
  localparam realtime APERTURE_NS  = 0.010;

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] d_last;
  realtime          bit_delay    [WIDTH];
  realtime          change_time  [WIDTH][HISTORY];
  logic             change_value [WIDTH][HISTORY];
  int               change_count [WIDTH];

  // ---------------------------------------------------------------------------
  // Delays
  // ---------------------------------------------------------------------------

  // one delay per bit for the whole run
  initial begin : delays
    int skew_ps;
    if (!$value$plusargs("skew_ps=%d", skew_ps)) begin
      skew_ps = 600;
    end
    for (int i = 0; i < WIDTH; i++) begin
      bit_delay[i]    = MIN_DELAY_NS + real'($urandom_range(skew_ps)) / 1000.0;
      change_count[i] = 0;
    end
    d_last = d;
    for (int i = 0; i < WIDTH; i++) begin
      $display("SKEW %m bit %0d delay %0d ps", i, int'(bit_delay[i] * 1000.0));
    end
  end

  // ---------------------------------------------------------------------------
  // Change history of each bit
  // ---------------------------------------------------------------------------

  // time and new value of each change
  always @(d) begin : history
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_last[i]) begin
        change_time[i][change_count[i] % HISTORY]  = $realtime;
        change_value[i][change_count[i] % HISTORY] = d[i];
        change_count[i]                            = change_count[i] + 1;
      end
    end
    d_last = d;
  end

  // value of bit i at time t, at random within the aperture of a change
  function automatic logic value_at(int i, realtime t);
    logic value;
    int   oldest;
    oldest = (change_count[i] > HISTORY) ? change_count[i] - HISTORY : 0;
    value  = d_last[i];
    for (int n = change_count[i] - 1; n >= oldest; n--) begin
      if (change_time[i][n % HISTORY] > t + APERTURE_NS) begin
        value = ~change_value[i][n % HISTORY];
      end else if (change_time[i][n % HISTORY] >= t - APERTURE_NS) begin
        value = $urandom_range(1) ? change_value[i][n % HISTORY] : ~change_value[i][n % HISTORY];
        break;
      end else begin
        value = change_value[i][n % HISTORY];
        break;
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Synchronizer stages
  // ---------------------------------------------------------------------------

  // first stage takes each bit as it arrived, second stage the first
  always @(posedge clk) begin : sync_stages
    logic [WIDTH-1:0] arrived;
    for (int i = 0; i < WIDTH; i++) begin
      arrived[i] = value_at(i, $realtime - bit_delay[i]);
    end
    sync_meta <= arrived;
    q         <= sync_meta;
  end

endmodule
