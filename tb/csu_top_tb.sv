// =============================================================================
// csu_top_tb.sv : self-checking testbench of the clutter synthesizer
// =============================================================================
// Drives csu_top through its ports only, from the script, command words and
// expected windows that the reference model writes into tests/cases with the
// rising-edge trigger rule (model/gen_top_vectors.py). trig is pulsed at an
// edge or held at a level across a packet or a reset (OP_TRIG_LEVEL).
// Failures are counted and printed per phase, with a line of errors for each
// phase at the end, so that every case that fails is seen. The checker takes
// its windows from the vectors and holds no trigger rule of its own. Clock
// domains: clk (block clock) and fclk (fabric clock of the command
// interface), each from its own clock process.
module csu_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import csu_pkg::*;

  // ---------------------------------------------------------------------------
  // Vector memories and script operations
  // ---------------------------------------------------------------------------
  localparam int SCRIPT_DEPTH = 16384;
  localparam int WORD_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int PENDING      = 4;
  localparam int PRINT_LIMIT  = 10;
  localparam int NONE         = -1;

  // vectors, written by the reference model with the rising-edge rule
  localparam string CASES = "tests/cases";

  // required figures: one sample per ceil(32/LANES) cycles, trigger to first sample
  localparam int INTERVAL_LIMIT = (ANGLES + LANES - 1) / LANES;
  localparam int LATENCY_LIMIT  = 48;

  localparam logic [7:0] OP_BLOCK      = 8'h02;
  localparam logic [7:0] OP_DRAIN      = 8'h03;
  localparam logic [7:0] OP_WAIT_CLK   = 8'h04;
  localparam logic [7:0] OP_WAIT_PS    = 8'h05;
  localparam logic [7:0] OP_WAIT_FCLK  = 8'h06;
  localparam logic [7:0] OP_TRIG       = 8'h07;
  localparam logic [7:0] OP_RESET      = 8'h08;
  localparam logic [7:0] OP_CLOCKS     = 8'h09;
  localparam logic [7:0] OP_STALL      = 8'h0A;
  localparam logic [7:0] OP_BP_START   = 8'h0B;
  localparam logic [7:0] OP_BP_CHECK   = 8'h0C;
  localparam logic [7:0] OP_SETTLE     = 8'h0E;
  localparam logic [7:0] OP_PHASE      = 8'h0F;
  localparam logic [7:0] OP_FIRST_TAKE = 8'h10;
  localparam logic [7:0] OP_WAIT_AFTER = 8'h11;
  localparam logic [7:0] OP_POWER_MARK = 8'h12;
  localparam logic [7:0] OP_WAIT_LEAST = 8'h13;
  localparam logic [7:0] OP_ALIGN      = 8'h14;
  localparam logic [7:0] OP_PRESENT    = 8'h15;
  localparam logic [7:0] OP_WORDS_REL  = 8'h16;
  localparam logic [7:0] OP_TRIG_PIN   = 8'h17;
  localparam logic [7:0] OP_SAMPLES    = 8'h18;
  localparam logic [7:0] OP_TRIG_LEVEL = 8'h19;
  localparam logic [7:0] OP_HEADER     = 8'hA5;
  localparam logic [7:0] OP_END        = 8'hEE;

  localparam logic [63:0] WORD_TRAILER = 64'h5EED_CAFE_0000_0000;
  localparam logic [31:0] BIN_TRAILER  = 32'hE0F0_0000;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------
  // clocks and reset; rst_n starts high so that its first fall, the first
  // step of every run, is an edge that the command port's asynchronous
  // clears see in every simulator
  logic                      clk       = 1'b0;
  logic                      fclk      = 1'b0;
  logic                      rst_n     = 1'b1;
  // command stream
  logic                      cmd_valid = 1'b0;
  wire                       cmd_ready;
  logic [63:0]               cmd_data  = '0;
  // trigger
  logic                      trig      = 1'b0;
  // channels
  wire  [CHANNELS*32-1:0]    ch_data;
  wire  [CHANNELS-1:0]       ch_valid;
  // scan
  logic                      scan_en   = 1'b0;
  logic [TOP_CHAINS-1:0]     scan_in   = '0;
  wire  [TOP_CHAINS-1:0]     scan_out;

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

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] edge_index;
    logic [31:0] window;
    logic        maybe;
  } trigger_t;

  logic [95:0]            script_mem [SCRIPT_DEPTH];
  logic [63:0]            word_mem   [WORD_DEPTH];
  logic [CHANNELS*32-1:0] expect_mem [EXPECT_DEPTH];

  string       test_name      = "workload";
  int          latency        = TRIGGER_LATENCY;
  int          window_count   = 0;
  int          word_count     = 0;
  int          script_length  = 0;
  real         clk_period_ns  = 0.941;
  real         fclk_period_ns = 2.0;
  real         fclk_phase_ns  = 0.3;
  real         watchdog_us    = 200.0;
  logic        clk_enable     = 1'b1;
  logic        fclk_enable    = 1'b1;
  realtime     clk_last_rise  = 0.0;
  realtime     fclk_last_rise = 0.0;
  int unsigned cycle          = 0;
  int unsigned rst_edges      = 0;
  int unsigned reset_clk      = 0;
  int unsigned reset_fclk     = 0;
  int          phase          = 0;
  int          errors         = 0;
  int          phase_errors [int];
  int          phases_seen [$];
  logic        loaded         = 1'b0;
  logic        finished       = 1'b0;

  // command sender state
  logic [63:0] send_queue [$];
  int unsigned stall_percent   = 0;
  int unsigned random_state    = 32'h2545_F491;
  int unsigned words_accepted  = 0;
  int unsigned words_since_rst = 0;
  int unsigned words_mark      = 0;
  logic        bp_active       = 1'b0;
  logic        bp_seen         = 1'b0;
  int unsigned bp_base         = 0;
  int unsigned bp_words        = 0;
  logic        first_pending   = 1'b0;
  logic        first_taken     = 1'b0;

  // checker state
  trigger_t               trig_queue [$];
  logic                   pend_live    [PENDING];
  logic                   pend_decided [PENDING];
  logic                   pend_maybe   [PENDING];
  int                     pend_edge    [PENDING];
  int                     pend_window  [PENDING];
  logic [CHANNELS*32-1:0] held_data       = '0;
  logic                   check_enabled   = 1'b0;
  int                     windows_checked = 0;
  int                     windows_ignored = 0;
  int                     samples_checked = 0;
  int                     latency_seen    = NONE;
  int                     interval_max    = 0;
  int                     last_pulse   [CHANNELS];
  int                     pulse_window [CHANNELS];
  int                     pulse_edge   [CHANNELS];
  int unsigned            valid_cycles    = 0;
  int unsigned            valid_mark      = 0;
  int                     probe_edge      = NONE;
  int                     checker_phase   = 0;
  realtime                power_from_ns   = 0.0;
  realtime                power_to_ns     = 0.0;

  // ---------------------------------------------------------------------------
  // Report, random numbers and pin tasks
  // ---------------------------------------------------------------------------
  // failure report, counted and limited per phase so that every phase's
  // failures are seen
  task automatic fail(input string text);
    errors++;
    if (!phase_errors.exists(phase))
      phase_errors[phase] = 0;
    phase_errors[phase]++;
    if (phase_errors[phase] <= PRINT_LIMIT)
      $display("BENCH FAIL test=%s phase=%0d clk_edges=%0d time=%0.3fns: %s", test_name, phase, cycle, $realtime, text);
  endtask

  // errors of each phase, in the order run
  task automatic report_phases();
    int count;
    foreach (phases_seen[index]) begin
      count = phase_errors.exists(phases_seen[index]) ? phase_errors[phases_seen[index]] : 0;
      $display("BENCH phase %0d: %0d errors", phases_seen[index], count);
    end
  endtask

  // bench random numbers (xorshift32, own state so that runs repeat)
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // one expected bin of one window
  function automatic logic [CHANNELS*32-1:0] expected_bin(input int window, input int bin);
    return expect_mem[window * BINS + bin];
  endfunction

  // true within 0.1 ns of a rising edge of a running clock
  function automatic logic near_edge();
    realtime now;
    now = $realtime;
    if (clk_enable && ((now - clk_last_rise) < 0.1 || (clk_last_rise + clk_period_ns - now) < 0.1))
      return 1'b1;
    if (fclk_enable && ((now - fclk_last_rise) < 0.1 || (fclk_last_rise + fclk_period_ns - now) < 0.1))
      return 1'b1;
    return 1'b0;
  endfunction

  // reset pin, kept clear of both clocks' edges
  task automatic drive_reset(input logic level);
    for (int tries = 0; tries < 40; tries++) begin
      if (!near_edge())
        break;
      #0.05;
    end
    rst_n = level;
    if (level) begin
      first_pending   = 1'b1;
      words_since_rst = 0;
      $display("BENCH clk_edges=%0d: rst_n released after %0d clk and %0d fclk edges low", cycle, reset_clk, reset_fclk);
    end
    else begin
      reset_clk  = 0;
      reset_fclk = 0;
    end
    #0.01;
    if (!level && cmd_ready !== 1'b0)
      fail($sformatf("cmd_ready expected 0 at once after rst_n fell, saw %b", cmd_ready));
  endtask

  // ---------------------------------------------------------------------------
  // Clock generators
  // ---------------------------------------------------------------------------
  // compute clock
  initial begin : clk_generator
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    low_ns  = clk_period_ns - high_ns;
    forever begin
      #(low_ns);
      if (clk_enable) begin
        clk           = 1'b1;
        clk_last_rise = $realtime;
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  // fabric clock
  initial begin : fclk_generator
    real high_ns;
    real low_ns;
    void'($value$plusargs("fclk_ns=%f", fclk_period_ns));
    void'($value$plusargs("fclk_phase_ns=%f", fclk_phase_ns));
    high_ns = $floor(fclk_period_ns * 500.0) / 1000.0;
    low_ns  = fclk_period_ns - high_ns;
    #(fclk_phase_ns);
    forever begin
      #(low_ns);
      if (fclk_enable) begin
        fclk           = 1'b1;
        fclk_last_rise = $realtime;
      end
      #(high_ns);
      fclk = 1'b0;
    end
  end

  // clk edge and reset counters; the NBA gives every process at one edge the same index
  always @(posedge clk) begin : clk_counter
    cycle <= cycle + 1;
    if (rst_n === 1'b1)
      rst_edges <= 0;
    else if (rst_edges < 1000)
      rst_edges <= rst_edges + 1;
    if (rst_n === 1'b0)
      reset_clk = reset_clk + 1;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    real limit_us;
    limit_us = 0.0;
    wait (loaded);
    limit_us = watchdog_us;
    #(limit_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: run expected to end within %0.1f us, still running", limit_us));
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
      $fatal(1, "watchdog");
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and stimulus
  // ---------------------------------------------------------------------------
  initial begin : stimulus
    string       path;
    logic [95:0] entry;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int unsigned seed;
    int          last_trigger;
    int          target;
    trigger_t    request;

    last_trigger = NONE;
    seed         = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    // vectors
    path = $sformatf("%s/top_%s_script.hex", CASES, test_name);
    $readmemh(path, script_mem);
    path = $sformatf("%s/top_%s_words.hex", CASES, test_name);
    $readmemh(path, word_mem);
    path = $sformatf("%s/top_%s_expect.hex", CASES, test_name);
    $readmemh(path, expect_mem);

    entry = script_mem[0];
    if (entry[95:88] !== OP_HEADER) begin
      fail($sformatf("script header expected op %h saw %h", OP_HEADER, entry[95:88]));
      $display("BENCH FAIL test=%s: vectors missing", test_name);
      $fatal(1, "vectors");
    end
    script_length = int'(entry[87:64]);
    latency       = int'(entry[63:48]);
    window_count  = int'(entry[47:32]);
    watchdog_us   = real'(entry[31:0]);
    entry         = script_mem[1];
    word_count    = int'(entry[63:32]);
    if (script_mem[script_length - 1][95:88] !== OP_END)
      fail($sformatf("script entry %0d expected END saw %h", script_length - 1, script_mem[script_length - 1]));
    if (word_mem[word_count] !== (WORD_TRAILER | 64'(word_count)))
      fail($sformatf("word file trailer expected %h saw %h", WORD_TRAILER | 64'(word_count), word_mem[word_count]));
    if (expect_mem[window_count * BINS] !== {CHANNELS{BIN_TRAILER | 32'(window_count)}})
      fail($sformatf("expect file trailer expected %h saw %h", BIN_TRAILER | 32'(window_count),
                     expect_mem[window_count * BINS][31:0]));
    if (latency != TRIGGER_LATENCY)
      fail($sformatf("model trigger latency %0d differs from the package's %0d", latency, TRIGGER_LATENCY));
    $display("BENCH test=%s seed=%0d clk=%0.3fns fclk=%0.3fns entries=%0d words=%0d windows=%0d",
             test_name, seed, clk_period_ns, fclk_period_ns, script_length, word_count, window_count);
    loaded = 1'b1;

    // script
    for (int index = 2; index < script_length; index++) begin
      entry = script_mem[index];
      op    = entry[95:88];
      a     = entry[87:64];
      b     = entry[63:32];
      c     = entry[31:0];
      case (op)
        OP_BLOCK: begin
          for (int unsigned w = 0; w < c; w++)
            send_queue.push_back(word_mem[b + w]);
        end
        OP_DRAIN: begin
          while (send_queue.size() != 0 || cmd_valid === 1'b1)
            @(posedge fclk);
          @(posedge clk);
        end
        OP_WAIT_CLK: begin
          repeat (c) @(posedge clk);
        end
        OP_WAIT_PS: begin
          #(real'(c) / 1000.0);
        end
        OP_WAIT_FCLK: begin
          repeat (c) @(posedge fclk);
        end
        OP_WAIT_LEAST: begin
          // at least c edges after the last trigger
          target = last_trigger + int'(c) - 1;
          @(posedge clk);
          while (int'(cycle) < target)
            @(posedge clk);
        end
        OP_ALIGN: begin
          // words without sync until the FIFO pointers stand at c modulo 32
          while ((words_since_rst + send_queue.size() + int'(cmd_valid === 1'b1)) % 32 != c)
            send_queue.push_back({draw() & 32'h7FFF_FFFF, draw()});
        end
        OP_PRESENT: begin
          // valid raised between edges, so that the first edge can take it
          if (cmd_valid !== 1'b1 && send_queue.size() != 0) begin
            cmd_data  = send_queue.pop_front();
            cmd_valid = 1'b1;
          end
        end
        OP_WORDS_REL: begin
          if (a[0])
            words_mark = words_accepted + send_queue.size() + int'(cmd_valid === 1'b1);
          else
            while (words_accepted < words_mark + c) begin
              @(posedge fclk);
              #0.001;
            end
        end
        OP_WAIT_AFTER: begin
          // the next trigger is sampled c edges after the last one
          target = last_trigger + int'(c) - 1;
          @(posedge clk);
          if (last_trigger == NONE || int'(cycle) > target)
            fail($sformatf("schedule: trigger expected at edge %0d, bench already at edge %0d", last_trigger + int'(c), cycle));
          while (int'(cycle) < target)
            @(posedge clk);
        end
        OP_TRIG_PIN: begin
          // trig set at once, so that the first edge to come samples it
          trig = c[0];
        end
        OP_TRIG_LEVEL: begin
          // trig set between edges and left there, clk running; set at once,
          // so that an OP_TRIG that follows sees the new level
          @(negedge clk);
          trig = c[0];
        end
        OP_SAMPLES: begin
          // cycles with ch_valid high since the mark
          if (a[0])
            valid_mark = valid_cycles;
          else if (valid_cycles - valid_mark != c)
            fail($sformatf("sample count since the mark: expected %0d bins, saw %0d cycles with ch_valid high",
                           c, valid_cycles - valid_mark));
          else
            $display("BENCH edge=%0d: %0d bins since the mark, as expected", cycle, c);
        end
        OP_TRIG: begin
          // a trigger left high by the last one, or set by OP_TRIG_PIN, goes on to the next edge
          if (trig !== 1'b1) begin
            @(negedge clk);
            trig <= 1'b1;
          end
          @(posedge clk);
          last_trigger       = int'(cycle);
          request.edge_index = cycle;
          request.window     = b;
          request.maybe      = a[16];
          trig_queue.push_back(request);
          for (int extra = 1; extra < int'(a[15:0]); extra++)
            @(posedge clk);
          if (!a[18]) begin
            @(negedge clk);
            trig <= 1'b0;
          end
        end
        OP_RESET: begin
          drive_reset(c[0]);
        end
        OP_CLOCKS: begin
          clk_enable  = c[0];
          fclk_enable = c[1];
        end
        OP_STALL: begin
          stall_percent = c;
        end
        OP_BP_START: begin
          bp_base   = words_accepted;
          bp_seen   = 1'b0;
          bp_words  = 0;
          bp_active = 1'b1;
        end
        OP_BP_CHECK: begin
          bp_active = 1'b0;
          if (!bp_seen)
            fail("back-pressure: cmd_ready expected 0 while a packet waited, saw 1 at every edge");
          else if (bp_words < b || bp_words > c)
            fail($sformatf("back-pressure: words taken before cmd_ready fell expected %0d to %0d, saw %0d", b, c, bp_words));
          else
            $display("BENCH back-pressure: %0d words taken before cmd_ready fell", bp_words);
        end
        OP_SETTLE: begin
          while (trig_queue.size() != 0)
            @(negedge clk);
          @(negedge clk);
          while (pend_live[0] || pend_live[1] || pend_live[2] || pend_live[3])
            @(negedge clk);
        end
        OP_PHASE: begin
          phase = int'(c);
          phases_seen.push_back(phase);
        end
        OP_FIRST_TAKE: begin
          if (first_pending)
            fail("access after reset: cmd_ready expected to have risen, saw it low at every edge");
          else if (!first_taken)
            fail("access after reset: cmd_valid expected 1 at the first edge with cmd_ready high, saw 0");
        end
        OP_POWER_MARK: begin
          if (c[0])
            power_from_ns = $realtime;
          else
            power_to_ns = $realtime;
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("script entry %0d has unknown op %h", index, op));
        end
      endcase
    end

    // end of run
    while (trig_queue.size() != 0)
      @(negedge clk);
    @(negedge clk);
    while (pend_live[0] || pend_live[1] || pend_live[2] || pend_live[3])
      @(negedge clk);
    repeat (3 * SLOTS) @(negedge clk);
    if (send_queue.size() != 0 || cmd_valid === 1'b1)
      fail($sformatf("command words left untaken: expected 0, saw %0d", send_queue.size() + int'(cmd_valid)));
    finished = 1'b1;
    $display("BENCH test=%s windows checked %0d, ignored as allowed %0d, bins checked %0d, words taken %0d",
             test_name, windows_checked, windows_ignored, samples_checked, words_accepted);
    if (power_to_ns > power_from_ns) begin
      $display("FIGURE workload_from_ns %0d", longint'(power_from_ns));
      $display("FIGURE workload_to_ns %0d", longint'(power_to_ns));
    end
    $display("FIGURE cycles %0d", cycle);
    if (interval_max > 0)
      $display("FIGURE sample_interval_cycles %0d", interval_max);
    if (latency_seen != NONE)
      $display("FIGURE trigger_latency_cycles %0d", latency_seen);
    if (interval_max > INTERVAL_LIMIT)
      fail($sformatf("sample interval expected at most %0d cycles, saw %0d", INTERVAL_LIMIT, interval_max));
    if (latency_seen > LATENCY_LIMIT)
      fail($sformatf("trigger latency expected at most %0d cycles, saw %0d", LATENCY_LIMIT, latency_seen));
    report_phases();
    if (errors != 0) begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
      $fatal(1, "checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Command sender (fclk)
  // ---------------------------------------------------------------------------
  always @(posedge fclk) begin : command_sender
    logic take;
    take = (cmd_valid === 1'b1) && (cmd_ready === 1'b1);
    if (rst_n === 1'b0)
      reset_fclk = reset_fclk + 1;

    // port checks at this edge
    if (rst_n === 1'b0 && cmd_ready !== 1'b0)
      fail($sformatf("cmd_ready expected 0 while rst_n is low, saw %b (cmd_valid %b)", cmd_ready, cmd_valid));
    if (loaded && rst_n === 1'b1 && cmd_ready !== 1'b0 && cmd_ready !== 1'b1)
      fail($sformatf("cmd_ready expected 0 or 1, saw %b", cmd_ready));

    // first edge with cmd_ready high after a reset
    if (first_pending && cmd_ready === 1'b1) begin
      first_pending = 1'b0;
      first_taken   = (cmd_valid === 1'b1);
    end

    // back-pressure watch
    if (bp_active && !bp_seen && cmd_valid === 1'b1 && cmd_ready === 1'b0 && rst_n === 1'b1) begin
      bp_seen  = 1'b1;
      bp_words = words_accepted - bp_base;
    end

    if (take) begin
      words_accepted  = words_accepted + 1;
      words_since_rst = words_since_rst + 1;
    end

    // next word, with random gaps; valid is never withdrawn before it is taken
    if (cmd_valid !== 1'b1 || take) begin
      if (send_queue.size() != 0 && (stall_percent == 0 || (draw() % 100) >= stall_percent)) begin
        cmd_valid <= 1'b1;
        cmd_data  <= send_queue.pop_front();
      end
      else begin
        cmd_valid <= 1'b0;
        cmd_data  <= {draw(), draw()};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel receiver and checker (clk, mid-cycle)
  // ---------------------------------------------------------------------------
  // The state banks cannot be seen at the ports. A window's write-backs are
  // checked through the samples of the next window taken without clear-state,
  // which reads every word that the last one wrote.
  initial begin : checker_setup
    for (int p = 0; p < PENDING; p++) begin
      pend_live[p]    = 1'b0;
      pend_decided[p] = 1'b0;
      pend_maybe[p]   = 1'b0;
      pend_edge[p]    = 0;
      pend_window[p]  = 0;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      last_pulse[k]   = NONE;
      pulse_window[k] = NONE;
      pulse_edge[k]   = NONE;
    end
  end

  always @(negedge clk) begin : channel_checker
    int                     seen;
    int                     offset;
    int                     bin;
    int                     slot;
    logic                   expect_valid;
    logic [CHANNELS*32-1:0] expect_data;
    int                     expect_window;
    int                     expect_bin;
    int                     expect_edge;
    logic                   follows;
    trigger_t               request;

    // A phase that failed leaves the held sample as the block showed it, so
    // that its failure does not run on into the next phase.
    if (phase != checker_phase) begin
      if (phase_errors.exists(checker_phase))
        held_data = ch_data;
      checker_phase = phase;
    end

    // the edge that launched what is seen now
    seen          = int'(cycle) - 1;
    expect_valid  = 1'b0;
    expect_data   = held_data;
    expect_window = NONE;
    expect_bin    = NONE;
    expect_edge   = NONE;

    // new triggers from the stimulus
    while (trig_queue.size() != 0) begin
      request = trig_queue.pop_front();
      if (rst_edges == 0 && int'(request.window) != NONE) begin
        slot = NONE;
        for (int p = PENDING - 1; p >= 0; p--)
          if (!pend_live[p])
            slot = p;
        if (slot == NONE)
          fail($sformatf("bench: at most %0d windows expected in flight, saw one more", PENDING));
        else begin
          pend_live[slot]    = 1'b1;
          pend_decided[slot] = 1'b0;
          pend_maybe[slot]   = request.maybe;
          pend_edge[slot]    = int'(request.edge_index);
          pend_window[slot]  = int'(request.window);
        end
      end
      if (int'(request.window) != NONE && !request.maybe && probe_edge == NONE && latency_seen == NONE)
        probe_edge = int'(request.edge_index);
    end

    if (rst_edges != 0) begin
      // reset acts on the clk domain: windows end, outputs clear from the sixth edge
      for (int p = 0; p < PENDING; p++)
        pend_live[p] = 1'b0;
      held_data  = '0;
      probe_edge = NONE;
      for (int k = 0; k < CHANNELS; k++) begin
        pulse_window[k] = NONE;
        pulse_edge[k]   = NONE;
      end
      if (rst_edges >= 6) begin
        check_enabled = 1'b1;
        if (ch_valid !== '0)
          fail($sformatf("reset: ch_valid expected 0000 from the sixth edge, saw %h", ch_valid));
        if (ch_data !== '0)
          fail($sformatf("reset: ch_data expected 0 from the sixth edge, saw %h", ch_data));
      end
    end
    else if (check_enabled) begin
      // expected sample of each pending window
      for (int p = 0; p < PENDING; p++) begin
        if (pend_live[p]) begin
          offset = seen - pend_edge[p] - latency;
          if (offset >= 0 && offset % SLOTS == 0) begin
            bin = offset / SLOTS;
            if (bin == 0 && !pend_decided[p]) begin
              pend_decided[p] = 1'b1;
              if (pend_maybe[p] && ch_valid === '0) begin
                pend_live[p] = 1'b0;
                windows_ignored++;
                $display("BENCH edge=%0d: trigger at edge %0d ignored (allowed)", seen, pend_edge[p]);
              end
              if (pend_live[p])
                windows_checked++;
            end
            if (pend_live[p] && bin < BINS) begin
              if (expect_valid)
                fail($sformatf("bench: one window expected to sample at this edge, saw windows %0d and %0d",
                               expect_window, pend_window[p]));
              expect_valid  = 1'b1;
              expect_window = pend_window[p];
              expect_bin    = bin;
              expect_edge   = pend_edge[p];
              expect_data   = expected_bin(pend_window[p], bin);
              if (bin == BINS - 1)
                pend_live[p] = 1'b0;
            end
          end
        end
      end

      // trigger latency
      if (probe_edge != NONE && ch_valid !== '0) begin
        latency_seen = seen - probe_edge;
        if (latency_seen != latency)
          fail($sformatf("trigger latency expected %0d cycles, saw %0d", latency, latency_seen));
        probe_edge = NONE;
      end

      // sample interval within a window, and from the last bin of a window to
      // the first of one triggered exactly a window later
      if (ch_valid !== '0)
        valid_cycles++;
      for (int k = 0; k < CHANNELS; k++) begin
        if (ch_valid[k] === 1'b1) begin
          follows = (pulse_window[k] == expect_window && expect_bin > 0)
                    || (expect_bin == 0 && pulse_window[k] != NONE && expect_edge - pulse_edge[k] == WINDOW);
          if (expect_valid && follows && seen - last_pulse[k] > interval_max)
            interval_max = seen - last_pulse[k];
          last_pulse[k]   = seen;
          pulse_window[k] = expect_window;
          pulse_edge[k]   = expect_edge;
        end
      end

      // valid and data of every channel
      if (ch_valid !== {CHANNELS{expect_valid}}) begin
        if (expect_valid)
          fail($sformatf("window %0d bin %0d: ch_valid expected %h saw %h", expect_window, expect_bin,
                         {CHANNELS{expect_valid}}, ch_valid));
        else
          fail($sformatf("no sample due: ch_valid expected %h saw %h", {CHANNELS{expect_valid}}, ch_valid));
      end
      if (ch_data !== expect_data) begin
        for (int k = 0; k < CHANNELS; k++)
          if (ch_data[32*k +: 32] !== expect_data[32*k +: 32]) begin
            if (expect_valid)
              fail($sformatf("window %0d bin %0d channel %0d: ch_data expected %h saw %h", expect_window, expect_bin,
                             k, expect_data[32*k +: 32], ch_data[32*k +: 32]));
            else
              fail($sformatf("between samples, channel %0d: ch_data expected to hold %h, saw %h", k,
                             expect_data[32*k +: 32], ch_data[32*k +: 32]));
          end
      end
      // a wrong sample is reported once; holding is judged against what was shown
      if (expect_valid) begin
        samples_checked++;
        held_data = ch_data;
      end
    end
  end

endmodule
