// =============================================================================
// csu_scan_flush_tb.sv : scan chain flush of a placed tile or top netlist
// =============================================================================
`timescale 1ns / 1ps

module csu_scan_flush_tb;
  import csu_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS     = TOP_CHAINS;
`else
  localparam int CHAINS     = TILE_CHAINS;
`endif
  localparam real PERIOD_NS = 10.0;      // shift clocks at 100 MHz
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN     = 256;       // pattern bits beyond the chain length
  localparam int MAX_BITS   = MAX_LENGTH + MARGIN;
  localparam int MAX_CYCLES = MAX_LENGTH + MAX_BITS + 2;
  localparam int WALK_BASE  = 16;        // walking one of chain c at 16 + 4c
  localparam int PAIR_START = 128;       // 0011 0101 from here
  localparam int LFSR_START = 256;       // pseudo-random bits from here
  localparam int SHOW_LIMIT = 4;         // mismatches printed a chain

  // ---------------------------------------------------------------------------
  // Ports of the netlist
  // ---------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   scan_en;
  logic [CHAINS-1:0]      scan_in;
  logic [CHAINS-1:0]      scan_out;
`ifdef SCAN_LEVEL_TOP
  logic                   fclk = 1'b0;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [63:0]            cmd_data;
  logic                   trig;
  logic [CHANNELS*32-1:0] ch_data;
  logic [CHANNELS-1:0]    ch_valid;
`else
  logic [LANES*32-1:0]    x_data;
  logic [LANES*32-1:0]    a_data;
  logic                   mac_valid;
  logic                   mac_first;
  logic                   mac_last;
  logic                   gain_we;
  logic [37:0]            gain_data;
  logic [31:0]            ch_data;
  logic                   ch_valid;
`endif

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  string                  plan_file;
  int                     chain_length [CHAINS];
  logic                   chain_inverts [CHAINS];
  int                     pattern_bits [CHAINS];
  logic [MAX_BITS-1:0]    pattern [CHAINS];
  logic                   seen [CHAINS][MAX_CYCLES];
  int                     cycles;
  logic                   configured = 1'b0;
  logic                   bus_done   = 1'b0;
  int                     failed_chains;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
`ifdef SCAN_LEVEL_TOP
  csu_top dut (
    .clk       (clk),
    .fclk      (fclk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .trig      (trig),
    .ch_data   (ch_data),
    .ch_valid  (ch_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  csu_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .x_data    (x_data),
    .a_data    (a_data),
    .mac_valid (mac_valid),
    .mac_first (mac_first),
    .mac_last  (mac_last),
    .gain_we   (gain_we),
    .gain_data (gain_data),
    .ch_data   (ch_data),
    .ch_valid  (ch_valid),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // compute clock
  initial begin : clock_clk
    wait (configured === 1'b1);
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

`ifdef SCAN_LEVEL_TOP
  // fabric clock, in phase with clk in shift mode
  initial begin : clock_fclk
    wait (configured === 1'b1);
    forever begin
      #(PERIOD_NS / 2.0);
      fclk = ~fclk;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reset and stimulus
  // ---------------------------------------------------------------------------
  // read the plan, build the patterns, report
  initial begin : stimulus
    int plan;
    int length;
    int inverts;
    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("SCAN FLUSH FAIL: no +plan=FILE");
      $error("no plan");
      $finish;
    end
    plan = $fopen(plan_file, "r");
    if (plan == 0) begin
      $display("SCAN FLUSH FAIL: can't open %s", plan_file);
      $error("no plan");
      $finish;
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(plan, "%d %d\n", length, inverts) != 2 || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN FLUSH FAIL: chain %0d has no usable line in %s", c, plan_file);
        $error("plan unreadable");
        $finish;
      end
      chain_length[c]  = length;
      chain_inverts[c] = (inverts != 0);
      pattern_bits[c]  = length + MARGIN;
      pattern[c]       = make_pattern(c, pattern_bits[c]);
      if (length + pattern_bits[c] + 1 > cycles) begin
        cycles = length + pattern_bits[c] + 1;
      end
    end
    $fclose(plan);
    $display("scan flush: %0d chains from %s, %0d shift cycles", CHAINS, plan_file, cycles);
    configured = 1'b1;

    wait (bus_done === 1'b1);
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS: %0d of %0d chains", CHAINS, CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("%0d chains failed", failed_chains);
    end
    $finish;
  end

  // A walking one in zeros, then 0011 0101 repeated, then an LFSR seeded by
  // the chain, so that no shift of one chain's pattern matches itself and no
  // two chains carry the same bits.
  function automatic logic [MAX_BITS-1:0] make_pattern(input int chain, input int bits);
    logic [MAX_BITS-1:0] value;
    logic [15:0]         lfsr;
    logic [7:0]          pair;
    value = '0;
    pair  = 8'b0011_0101;
    lfsr  = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i < bits; i++) begin
      if (i < PAIR_START) begin
        value[i] = (i == WALK_BASE + 4 * chain);
      end else if (i < LFSR_START) begin
        value[i] = pair[7 - (i % 8)];
      end else begin
        value[i] = lfsr[0];
        lfsr     = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Scan bus model
  // ---------------------------------------------------------------------------
  // Pattern bit n is driven before shift edge n + 1, and the falling edge
  // after edge n reads what the chains then show. Functional inputs rest at
  // zero; reset is off and scan_en is high throughout.
  initial begin : scan_bus
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b1;
`ifdef SCAN_LEVEL_TOP
    cmd_valid = 1'b0;
    cmd_data  = '0;
    trig      = 1'b0;
`else
    x_data    = '0;
    a_data    = '0;
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_last  = 1'b0;
    gain_we   = 1'b0;
    gain_data = '0;
`endif
    wait (configured === 1'b1);
    drive(0);
    for (int n = 1; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
      end
      drive(n);
    end
    bus_done = 1'b1;
  end

  task automatic drive(input int index);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = (index < pattern_bits[c]) ? pattern[c][index] : 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------
  // Every bit of the pattern must leave the chain exactly chain_length edges
  // after it entered, inverted when the chain inverts. The walking one's
  // arrival gives the length and polarity seen.
  task automatic check_chain(input int c);
    int   length;
    int   walk;
    int   mismatches;
    int   seen_length;
    logic seen_inverts;
    logic expected;
    length       = chain_length[c];
    walk         = WALK_BASE + 4 * c;
    mismatches   = 0;
    seen_length  = -1;
    seen_inverts = 1'bx;
    for (int n = 1; n + 1 < cycles; n++) begin
      if (!$isunknown({seen[c][n-1], seen[c][n], seen[c][n+1]}) && n > walk &&
          seen[c][n] != seen[c][n-1] && seen[c][n+1] == seen[c][n-1]) begin
        seen_length  = n - walk;
        seen_inverts = seen[c][n-1];
        break;
      end
    end
    for (int i = 0; i < pattern_bits[c]; i++) begin
      expected = pattern[c][i] ^ chain_inverts[c];
      if (seen[c][length + i] !== expected) begin
        mismatches++;
        if (mismatches <= SHOW_LIMIT) begin
          $display("  chain %0d bit %0d at edge %0d: expected %b, seen %b",
                   c, i, length + i, expected, seen[c][length + i]);
        end
      end
    end
    if (mismatches == 0 && seen_length == length && seen_inverts === chain_inverts[c]) begin
      $display("PASS chain %0d: length expected %0d, seen %0d; polarity expected %s, seen %s; %0d bits, 0 mismatches",
               c, length, seen_length, polarity(chain_inverts[c]), polarity(seen_inverts), pattern_bits[c]);
    end else begin
      failed_chains++;
      $display("FAIL chain %0d: length expected %0d, seen %0d; polarity expected %s, seen %s; %0d bits, %0d mismatches",
               c, length, seen_length, polarity(chain_inverts[c]), polarity(seen_inverts), pattern_bits[c],
               mismatches);
    end
  endtask

  function automatic string polarity(input logic inverts);
    if (inverts === 1'b1) begin
      return "inverting";
    end else if (inverts === 1'b0) begin
      return "true";
    end
    return "none";
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    wait (configured === 1'b1);
    #((cycles + 20) * PERIOD_NS);
    $display("SCAN FLUSH FAIL: watchdog after %0d cycles", cycles + 20);
    $error("watchdog");
    $finish;
  end

endmodule
