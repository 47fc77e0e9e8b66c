// =============================================================================
// csu_reset_x_tb.sv : known outputs through reset from an unknown start
// =============================================================================
`timescale 1ns / 1ps

module csu_reset_x_tb;
  import csu_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
`ifdef RESET_LEVEL_TILE
  localparam int OUTPUTS      = 1;
  localparam int VALID_EDGE   = 1;       // first edge that samples rst_n low
`else
  localparam int OUTPUTS      = CHANNELS;
  localparam int VALID_EDGE   = 6;       // Interface datasheet, section 2
`endif
  localparam real CLK_NS      = 0.941;
  localparam real FCLK_NS     = 2.0;
  localparam real FCLK_PHASE  = 0.37;    // fclk's first edge after clk's
  localparam real SETTLE_NS   = 0.1;     // read after each clock edge
  localparam int START_EDGES  = 20;      // clk edges before rst_n falls
  localparam int RESET_EDGES  = 16;      // minimum low time, each clock
  localparam int AFTER_CYCLES = 200;     // checked after release, each clock
  localparam int INPUT_EDGES  = 8;       // tile inputs unknown this long
  localparam int SHOW_LIMIT   = 10;
  localparam real LATE_RESET_NS = 40.0;  // low time when one clock is stopped
  localparam real LATE_START_NS = 100.0; // the stopped clock starts this late
  localparam int  READY_EDGES  = 60;     // fclk edges for cmd_ready to rise

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                    clk  = 1'b0;
  logic                    rst_n;
  logic                    scan_en;
`ifdef RESET_LEVEL_TILE
  logic [TILE_CHAINS-1:0]  scan_in;
  logic [TILE_CHAINS-1:0]  scan_out;
  logic [LANES*32-1:0]     x_data;
  logic [LANES*32-1:0]     a_data;
  logic                    mac_valid;
  logic                    mac_first;
  logic                    mac_last;
  logic                    gain_we;
  logic [37:0]             gain_data;
`else
  logic                    fclk = 1'b0;
  logic [TOP_CHAINS-1:0]   scan_in;
  logic [TOP_CHAINS-1:0]   scan_out;
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic [63:0]             cmd_data;
  logic                    trig;
`endif
  logic [OUTPUTS*32-1:0]   ch_data;
  logic [OUTPUTS-1:0]      ch_valid;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  logic                    reset_fell     = 1'b0;
  logic                    released       = 1'b0;
  logic                    done           = 1'b0;
  int                      clk_edges_low  = 0;     // clk edges since rst_n fell
  int                      fclk_edges_low = 0;
  int                      clk_after      = 0;     // clk edges since release
  int                      fclk_after     = 0;
  int                      errors         = 0;
  int                      checks         = 0;
  int                      first_known    [OUTPUTS];
  int                      latest_known;
  logic                    ready_at_fall_seen = 1'bz;
  // +late=fclk or +late=clk: that clock is held low from the start, through
  // the reset, and starts LATE_START_NS after the release (a power-up with
  // one clock not yet running); otherwise both clocks run throughout.
  string                   late           = "none";
  logic                    late_started   = 1'b0;
  int                      late_edges     = 0;     // edges of the late clock
  int                      ready_rise     = -1;    // fclk edge cmd_ready rose
  int                      clk_late_seen  = 0;     // ch_valid samples, clk late
  int                      clk_late_x     = 0;     // of them unknown
  int                      failed_kinds   [string];

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
`ifdef RESET_LEVEL_TILE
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
`else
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
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // compute clock
  initial begin : clock_clk
    void'($value$plusargs("late=%s", late));
    if (late == "clk") begin
      wait (late_started);
    end
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

`ifndef RESET_LEVEL_TILE
  // fabric clock
  initial begin : clock_fclk
    #(FCLK_PHASE);
    if (late == "fclk") begin
      wait (late_started);
    end
    forever begin
      #(FCLK_NS / 2.0);
      fclk = ~fclk;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reset and stimulus
  // ---------------------------------------------------------------------------
  // Every register starts unknown. rst_n falls between edges, stays low
  // until each clock has had 16 edges, then rises. With +late, the clock
  // that runs counts the edges, the low time is at least LATE_RESET_NS, and
  // the other clock starts LATE_START_NS after the release.
  initial begin : reset_stimulus
    rst_n = 1'b1;
    #(SETTLE_NS);
`ifdef RESET_LEVEL_TILE
    if (late != "none") begin
      failure($sformatf("+late=%s: expected none at the tile, which has one clock", late));
    end
`else
    if (late != "none" && late != "clk" && late != "fclk") begin
      failure($sformatf("+late=%s: expected none, clk or fclk", late));
    end
`endif
`ifdef RESET_LEVEL_TILE
    repeat (START_EDGES) @(posedge clk);
`else
    if (late == "clk") begin
      repeat (START_EDGES) @(posedge fclk);
    end else begin
      repeat (START_EDGES) @(posedge clk);
    end
`endif
    #(CLK_NS / 3.0);
    rst_n      = 1'b0;
    reset_fell = 1'b1;
`ifdef RESET_LEVEL_TILE
    wait (clk_edges_low >= RESET_EDGES);
`else
    if (late == "none") begin
      wait (clk_edges_low >= RESET_EDGES && fclk_edges_low >= RESET_EDGES);
    end else begin
      #(LATE_RESET_NS);
      wait (clk_edges_low >= RESET_EDGES || fclk_edges_low >= RESET_EDGES);
    end
`endif
    #(CLK_NS / 3.0);
    $display("reset: low for %0d clk and %0d fclk edges%s", clk_edges_low, fclk_edges_low,
             late == "none" ? "" : $sformatf(", %s held low and started %0.1f ns after the release",
                                             late, LATE_START_NS));
    rst_n    = 1'b1;
    released = 1'b1;
    if (late != "none") begin
      #(LATE_START_NS);
      late_started = 1'b1;
    end
`ifdef RESET_LEVEL_TILE
    wait (clk_after >= AFTER_CYCLES);
`else
    wait (clk_after >= AFTER_CYCLES && fclk_after >= AFTER_CYCLES);
`endif
    @(negedge clk);
    done = 1'b1;
    latest_known = 0;
    // A clk held low through the reset gives no edge to count.
    if (late != "clk") begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (first_known[k] > VALID_EDGE || first_known[k] < 0) begin
          failure($sformatf("ch_valid[%0d] low from clk edge: expected %0d or earlier, seen %0d",
                            k, VALID_EDGE, first_known[k]));
        end
        if (first_known[k] < 0 || (latest_known >= 0 && first_known[k] > latest_known)) begin
          latest_known = first_known[k];
        end
      end
      $display("ch_valid low from clk edge (latest of %0d outputs, -1 never): expected %0d or earlier, seen %0d",
               OUTPUTS, VALID_EDGE, latest_known);
    end
`ifndef RESET_LEVEL_TILE
    $display("cmd_ready as rst_n falls: expected 0, seen %b", ready_at_fall_seen);
    expect_bit("cmd_ready at the end, FIFO empty", 1'b1, cmd_ready);
    checks++;
    if (ready_rise < 0 || ready_rise > READY_EDGES) begin
      failure($sformatf("cmd_ready rise, fclk edges once both clocks run after the release: expected 1 to %0d, seen %0d",
                        READY_EDGES, ready_rise));
    end
    $display("cmd_ready rose at fclk edge %0d once both clocks ran after the release (-1 never): expected %0d or earlier",
             ready_rise, READY_EDGES);
`endif
    if (late == "clk") begin
      $display("ch_valid after the release with clk late: not checked (clk domain not reset, datasheet section 2), %0d of %0d samples unknown",
               clk_late_x, clk_late_seen);
    end
    foreach (failed_kinds[kind]) begin
      $display("failed: %0d x %s", failed_kinds[kind], kind);
    end
    $display("reset x check: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

  // clk edges in reset and after it
  always @(posedge clk) begin : count_clk
    if (reset_fell && !released) begin
      clk_edges_low++;
    end
    if (released) begin
      clk_after++;
    end
  end

`ifndef RESET_LEVEL_TILE
  // fclk edges in reset and after it
  always @(posedge fclk) begin : count_fclk
    if (reset_fell && !released) begin
      fclk_edges_low++;
    end
    if (released) begin
      fclk_after++;
    end
  end

  // fclk edges once both clocks run after the release, to cmd_ready's rise
  int fclk_running = 0;
  always @(posedge fclk) begin : count_ready
    if (released && (late == "none" || late_started)) begin
      fclk_running++;
      #(SETTLE_NS);
      if (ready_rise < 0 && cmd_ready === 1'b1) begin
        ready_rise = fclk_running;
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Input bus models
  // ---------------------------------------------------------------------------
`ifdef RESET_LEVEL_TILE
  // Spine side: data unknown throughout; controls unknown until the spine's
  // own copies are reset, then idle.
  initial begin : spine_bus
    scan_en   = 1'b0;
    scan_in   = 'x;
    x_data    = 'x;
    a_data    = 'x;
    gain_data = 'x;
    mac_valid = 1'bx;
    mac_first = 1'bx;
    mac_last  = 1'bx;
    gain_we   = 1'bx;
    wait (clk_edges_low >= INPUT_EDGES);
    @(negedge clk);
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_last  = 1'b0;
    gain_we   = 1'b0;
  end
`else
  // Host side: no command word and no trigger; data and scan inputs unknown.
  initial begin : host_bus
    scan_en   = 1'b0;
    scan_in   = 'x;
    cmd_valid = 1'b0;
    cmd_data  = 'x;
    trig      = 1'b0;
  end
`endif

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------
  initial begin : first_known_init
    for (int k = 0; k < OUTPUTS; k++) begin
      first_known[k] = -1;
    end
  end

  // channel outputs after each clk edge: low and zero from VALID_EDGE through
  // reset; known, and zero while not valid, for AFTER_CYCLES after release
  always @(clk) begin : channel_check
    #(SETTLE_NS);
    if (reset_fell && !done) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (first_known[k] < 0 && !released && ch_valid[k] === 1'b0) begin
          first_known[k] = clk_edges_low;
        end
        if (!released && clk_edges_low >= VALID_EDGE && late != "clk") begin
          expect_bit($sformatf("ch_valid[%0d] in reset", k), 1'b0, ch_valid[k]);
          expect_word($sformatf("ch_data[%0d] in reset", k), '0, ch_data[32*k +: 32]);
        end
        // A clk held low through the reset leaves the clk domain out of it:
        // the datasheet (section 2) has that domain keep its state after a
        // reset that only fclk sees, and at power-up that state is unknown.
        // The outputs are counted and reported, not checked.
        if (released && clk_after < AFTER_CYCLES && late == "clk") begin
          clk_late_seen++;
          if ($isunknown(ch_valid[k])) begin
            clk_late_x++;
          end
        end else if (released && clk_after < AFTER_CYCLES) begin
          expect_known($sformatf("ch_valid[%0d] after release", k), ch_valid[k]);
          if (ch_valid[k] === 1'b0) begin
            expect_word($sformatf("ch_data[%0d] after release, not valid", k), '0, ch_data[32*k +: 32]);
          end
        end
      end
    end
  end

`ifndef RESET_LEVEL_TILE
  // cmd_ready at once when rst_n falls
  always @(negedge rst_n) begin : ready_at_fall
    #(SETTLE_NS / 10.0);
    if (reset_fell) begin
      ready_at_fall_seen = cmd_ready;
      expect_bit("cmd_ready as rst_n falls", 1'b0, cmd_ready);
    end
  end

  // cmd_ready after each edge of either clock: low through reset, known
  // after release
  always @(clk or fclk) begin : ready_check
    #(SETTLE_NS);
    if (reset_fell && !done) begin
      if (!released) begin
        expect_bit("cmd_ready in reset", 1'b0, cmd_ready);
      end else if (fclk_after < AFTER_CYCLES) begin
        expect_known("cmd_ready after release", cmd_ready);
      end
    end
  end
`endif

`ifdef RESET_PROBES
  // Command port handshake, in the RTL only (the netlists are flat). Each
  // side's flush request and acknowledge is set or cleared at the pin's
  // fall, clock running or not, so all four are known from the fall on; a
  // synchronized copy is known from the third edge of its own clock after
  // the fall.
  always @(clk or fclk) begin : handshake_check
    #(SETTLE_NS);
    if (reset_fell && !done) begin
      expect_known("u_cmd_fifo.wr_req from the fall", dut.u_cmd_fifo.wr_req);
      expect_known("u_cmd_fifo.wr_ack from the fall", dut.u_cmd_fifo.wr_ack);
      expect_known("u_cmd_fifo.rd_req from the fall", dut.u_cmd_fifo.rd_req);
      expect_known("u_cmd_fifo.rd_ack from the fall", dut.u_cmd_fifo.rd_ack);
      if (clk_edges_low + clk_after >= 3) begin
        expect_known("u_cmd_fifo.wr_req_rsync from the third clk edge", dut.u_cmd_fifo.wr_req_rsync);
        expect_known("u_cmd_fifo.wr_ack_rsync from the third clk edge", dut.u_cmd_fifo.wr_ack_rsync);
      end
      if (fclk_edges_low + fclk_after >= 3) begin
        expect_known("u_cmd_fifo.rd_req_wsync from the third fclk edge", dut.u_cmd_fifo.rd_req_wsync);
        expect_known("u_cmd_fifo.rd_ack_wsync from the third fclk edge", dut.u_cmd_fifo.rd_ack_wsync);
      end
    end
  end
`endif

  task automatic expect_bit(input string what, input logic expected, input logic value);
    checks++;
    if (value !== expected) begin
      failure($sformatf("%s: expected %b, seen %b", what, expected, value));
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] expected, input logic [31:0] value);
    checks++;
    if (value !== expected) begin
      failure($sformatf("%s: expected %08h, seen %08h", what, expected, value));
    end
  endtask

  task automatic expect_known(input string what, input logic value);
    checks++;
    if ($isunknown(value)) begin
      failure($sformatf("%s: expected 0 or 1, seen %b", what, value));
    end
  endtask

  task automatic failure(input string message);
    string kind;
    kind = message;
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] == ":") begin
        kind = message.substr(0, i - 1);
        break;
      end
    end
    if (failed_kinds.exists(kind)) begin
      failed_kinds[kind]++;
    end else begin
      failed_kinds[kind] = 1;
    end
    errors++;
    if (errors <= SHOW_LIMIT) begin
      $display("ERROR at %0.3f ns (edges in reset: clk %0d, fclk %0d; after release: clk %0d, fclk %0d): %s",
               $realtime, clk_edges_low, fclk_edges_low, clk_after, fclk_after, message);
    end
  endtask

endmodule
