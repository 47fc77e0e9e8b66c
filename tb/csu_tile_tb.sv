// =============================================================================
// csu_tile_tb.sv : self-checking testbench of the channel tile
// =============================================================================
`timescale 1ns / 1ps

module csu_tile_tb;
  import csu_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int MAX_CYCLES  = 4096;
  localparam int WORDS       = 4;
  localparam int DRAIN       = TILE_LATENCY + 4;
  localparam int VECTOR_BITS = (LANES * 32 > 64) ? LANES * 32 : 64;

  // Vector word fields
  localparam int MARKER_BIT    = 48;
  localparam int RST_N_BIT     = 47;
  localparam int VALID_BIT     = 46;
  localparam int FIRST_BIT     = 45;
  localparam int LAST_BIT      = 44;
  localparam int GAIN_WE_BIT   = 40;
  localparam int JUDGE_BIT     = 36;
  localparam int EXP_VALID_BIT = 32;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic [LANES*32-1:0]      x_data;
  logic [LANES*32-1:0]      a_data;
  logic                     mac_valid;
  logic                     mac_first;
  logic                     mac_last;
  logic                     gain_we;
  logic [37:0]              gain_data;
  logic [31:0]              ch_data;
  logic                     ch_valid;
  logic                     scan_en;
  logic [TILE_CHAINS-1:0]   scan_in;
  logic [TILE_CHAINS-1:0]   scan_out;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  logic [VECTOR_BITS-1:0] vectors [0:WORDS*MAX_CYCLES-1];
  string       test_name;
  string       vector_file;
  real         period_ns;
  int          cycles;
  logic        configured = 1'b0;
  logic        bus_done   = 1'b0;
  int          errors;
  int          checked;
  int          samples_seen;
  int          samples_expected;
  int          error_limit;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  // compute clock
  // Set at its declaration, since an X to 0 step at time zero would count
  // as a falling edge.
  initial begin : clock_gen
    wait (configured === 1'b1);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and stimulus
  // ---------------------------------------------------------------------------
  // select run, load vectors, report
  initial begin : stimulus
    errors           = 0;
    cycles           = 0;
    samples_expected = 0;
    period_ns        = 0.941;
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 20;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.3f ns", period_ns);
    end
    vector_file = {"tests/cases/tile_", test_name, ".mem"};

    // Unloaded entries must read as absent, whatever the start state.
    for (int i = 0; i < WORDS * MAX_CYCLES; i++) begin
      vectors[i] = '0;
    end
    $readmemh(vector_file, vectors);
    while (cycles < MAX_CYCLES && vectors[WORDS*cycles][MARKER_BIT] === 1'b1) begin
      if (vectors[WORDS*cycles+3][JUDGE_BIT] && vectors[WORDS*cycles+3][EXP_VALID_BIT]) begin
        samples_expected++;
      end
      cycles++;
    end
    $display("run %s: %0d cycles, %0d samples from %s", test_name, cycles, samples_expected, vector_file);
    if (cycles < DRAIN || samples_expected == 0) begin
      $display("BENCH FAIL: no usable vectors in %s (%0d cycles, %0d samples)", vector_file, cycles, samples_expected);
      $error("vectors missing");
      $finish;
    end
    configured = 1'b1;

    wait (bus_done === 1'b1);
    repeat (2) @(negedge clk);

    $display("FIGURE tile_samples %0d", samples_seen);
    if (checked != cycles - 1) begin
      errors++;
      $display("ERROR checked cycles: expected %0d, seen %0d", cycles - 1, checked);
    end
    if (samples_seen != samples_expected) begin
      errors++;
      $display("ERROR samples: expected %0d, seen %0d", samples_expected, samples_seen);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Bus model
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, half a cycle from any edge of the
  // gated clocks inside the tile, so no simulator orders them differently.
  initial begin : bus_model
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    x_data    = '0;
    a_data    = '0;
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_last  = 1'b0;
    gain_we   = 1'b0;
    gain_data = '0;
    wait (configured === 1'b1);
    drive(0);
    for (int i = 1; i < cycles; i++) begin
      @(negedge clk);
      drive(i);
    end
    @(negedge clk);
    bus_done = 1'b1;
  end

  task automatic drive(input int index);
    logic [VECTOR_BITS-1:0] control;
    control = vectors[WORDS*index];
    rst_n     = control[RST_N_BIT];
    mac_valid = control[VALID_BIT];
    mac_first = control[FIRST_BIT];
    mac_last  = control[LAST_BIT];
    gain_we   = control[GAIN_WE_BIT];
    gain_data = control[37:0];
    x_data    = vectors[WORDS*index+1][LANES*32-1:0];
    a_data    = vectors[WORDS*index+2][LANES*32-1:0];
  endtask

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------
  // Outputs are read at the falling edge; the k-th falling edge follows the
  // edge that samples line k, so it shows the outputs of line k + 1.
  int          check_index;
  logic [31:0] previous_data;
  logic        previous_judged;

  initial begin : output_check_init
    check_index     = 0;
    checked         = 0;
    samples_seen    = 0;
    previous_judged = 1'b0;
    previous_data   = '0;
  end

  // compare ch_valid and ch_data every cycle
  always @(negedge clk) begin : output_check
    int          line;
    logic [VECTOR_BITS-1:0] expect_word;
    logic        judge;
    logic        expect_valid;
    logic [31:0] expect_data;
    logic        reset_before;
    line = check_index + 1;
    check_index++;
    if (line < cycles) begin
      expect_word  = vectors[WORDS*line+3];
      judge        = expect_word[JUDGE_BIT];
      expect_valid = expect_word[EXP_VALID_BIT];
      expect_data  = expect_word[31:0];
      reset_before = ~vectors[WORDS*(line-1)][RST_N_BIT];
      checked++;
      if (judge) begin
        if (ch_valid !== expect_valid) begin
          report(line, "ch_valid", {31'b0, expect_valid}, {31'b0, ch_valid});
        end
        if (ch_valid === 1'b1) begin
          samples_seen++;
        end
        if (expect_valid && ch_data !== expect_data) begin
          report(line, "ch_data of sample", expect_data, ch_data);
        end
        if (!expect_valid && ch_data !== expect_data) begin
          report(line, "ch_data between samples", expect_data, ch_data);
        end
        if (!expect_valid && previous_judged && !reset_before && ch_data !== previous_data) begin
          report(line, "ch_data held from the previous cycle", previous_data, ch_data);
        end
      end
      previous_judged = judge;
      previous_data   = ch_data;
    end
  end

  task automatic report(input int line, input string what, input logic [31:0] expected, input logic [31:0] seen);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d (line %0d of %s) %s: expected %08h, seen %08h",
               line, line + 4, vector_file, what, expected, seen);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    wait (configured === 1'b1);
    #((MAX_CYCLES + 200) * period_ns);
    $display("BENCH FAIL: watchdog after %0d cycles, %0d of %0d checked", MAX_CYCLES + 200, checked, cycles - 1);
    $error("watchdog");
    $finish;
  end

endmodule
