`timescale 1ns/100fs
// =============================================================================
// csu_cmd_fifo_cdc_tb.sv : command FIFO across clock stops, resets and skew
// =============================================================================
// The command FIFO with both reset synchronizers, as the top wires them, run
// with the skew models of tb/models in place of the synchronizers. A host
// offers numbered words on fclk and a reader takes them on clk. The stimulus
// stops either clock at each of the first edges after a reset, resets the
// other domain alone (once or twice), restarts the stopped clock at a sweep
// of phases, and then runs random steps. After each case both clocks run
// with no reset until the FIFO has drained.
//
// Checks: no word accepted while rst_n is low; every word given to the reader
// is the oldest one accepted since the last fall of rst_n (a word from before
// a reset, a lost word or a word out of order fails); after each case every
// word accepted since the last reset has been given, cmd_ready is high and
// the FIFO is empty.
//
// Plusargs: +powerup=0|1|2 (both clocks, fclk late, clk late), +edges=N
// (stop points after a reset), +phases=N (restart phases), +steps=N (random
// steps), +skew_ps=N (the skew models). Ends with CDC PASS or CDC FAIL.
module csu_cmd_fifo_cdc_tb;

  localparam realtime CLK_HIGH_NS  = 0.470;
  localparam realtime CLK_LOW_NS   = 0.471;
  localparam realtime FCLK_HALF_NS = 1.000;
  localparam realtime CLK_RESET_NS  = 16 * 0.941;
  localparam realtime FCLK_RESET_NS = 16 * 2.000;
  localparam realtime DRAIN_NS     = 200.0;

  // ===========================================================================
  // Signals
  // ===========================================================================
  logic        clk       = 1'b0;
  logic        fclk      = 1'b0;
  logic        rst_pin_n = 1'b1;
  logic        clk_run   = 1'b0;
  logic        fclk_run  = 1'b0;
  logic        rst_cmd_n;
  logic        rst_fclk_n;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data  = '0;
  logic        rd_valid;
  logic        rd_ready  = 1'b0;
  logic [63:0] rd_data;
  logic        rd_flush;

  // ===========================================================================
  // Design: FIFO and the two reset synchronizers of the command port
  // ===========================================================================
  csu_reset_sync_async u_reset_async_cmd (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .rst_sync_n (rst_cmd_n)
  );

  csu_reset_sync_async u_reset_async_fclk (
    .clk        (fclk),
    .rst_pin_n  (rst_pin_n),
    .rst_sync_n (rst_fclk_n)
  );

  csu_cmd_fifo dut (
    .fclk      (fclk),
    .rst_pin_n (rst_pin_n),
    .frst_n    (rst_fclk_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .clk       (clk),
    .rst_n     (rst_cmd_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_flush  (rd_flush),
    .scan_en   (1'b0)
  );

  // ===========================================================================
  // Clocks, each stopped low and restarted with a full low phase
  // ===========================================================================

  // compute clock, 941 ps
  initial begin : clk_process
    forever begin
      wait (clk_run);
      #CLK_LOW_NS clk = 1'b1;
      #CLK_HIGH_NS clk = 1'b0;
    end
  end

  // fabric clock, 2 ns
  initial begin : fclk_process
    forever begin
      wait (fclk_run);
      #FCLK_HALF_NS fclk = 1'b1;
      #FCLK_HALF_NS fclk = 1'b0;
    end
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  typedef struct {
    logic [63:0] word;
    int          epoch;
  } entry_t;

  entry_t      accepted [$];
  int          epoch      = 0;
  int          errors     = 0;
  int          words_in   = 0;
  int          words_out  = 0;
  int          cases      = 0;
  string       case_name  = "power-up";
  logic [63:0] next_word  = 64'h0;
  bit          host_on    = 1'b0;
  int          flushed    = 0;

  // every fall of the pin starts a new epoch
  always @(negedge rst_pin_n) begin : epoch_count
    epoch = epoch + 1;
  end

  task automatic fail(input string what, input string expected, input string seen);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("CDC FAIL %t case %s: %s: expected %s, saw %s", $realtime, case_name, what, expected, seen);
    end
  endtask

  // ===========================================================================
  // Host on fclk: offers numbered words, holds each until it is taken
  // ===========================================================================
  always @(posedge fclk) begin : host_model
    if (cmd_valid && cmd_ready) begin
      if (!rst_pin_n) begin
        fail("word accepted while rst_n is low", "cmd_ready low", "cmd_ready high");
      end
      accepted.push_back('{word: cmd_data, epoch: epoch});
      words_in  = words_in + 1;
      next_word = next_word + 64'h1;
      cmd_valid <= host_on && ($urandom_range(3) != 0);
      cmd_data  <= next_word;
    end else if (!cmd_valid) begin
      cmd_valid <= host_on && ($urandom_range(3) != 0);
      cmd_data  <= next_word;
    end else if (!host_on) begin
      cmd_valid <= 1'b0;
    end
  end

  // cmd_ready is low at once while the pin is low
  always @(negedge rst_pin_n or posedge cmd_ready) begin : ready_in_reset
    #0.0001;
    if (!rst_pin_n && cmd_ready) begin
      fail("cmd_ready while rst_n is low", "0", "1");
    end
  end

  // ===========================================================================
  // Reader on clk: takes words at random and checks each
  // ===========================================================================
  always @(posedge clk) begin : reader_model
    if (rd_valid && rd_ready) begin
      words_out = words_out + 1;
      // words accepted before the last reset are flushed
      while (accepted.size() > 0 && accepted[0].epoch != epoch) begin
        void'(accepted.pop_front());
        flushed = flushed + 1;
      end
      if (accepted.size() == 0) begin
        fail("word given with none accepted since the reset", "no word", $sformatf("%h", rd_data));
      end else if (accepted[0].word != rd_data) begin
        int found [$];
        found = accepted.find_first_index(item) with (item.word == rd_data);
        if (found.size() == 0) begin
          fail("word given that was not accepted since the reset", $sformatf("%h", accepted[0].word),
               $sformatf("%h", rd_data));
        end else begin
          fail("words lost before the one given", $sformatf("%h", accepted[0].word),
               $sformatf("%h, %0d words later", rd_data, found[0]));
          repeat (found[0] + 1) void'(accepted.pop_front());
        end
      end else begin
        void'(accepted.pop_front());
      end
    end
    rd_ready <= ($urandom_range(9) < 7);
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Pin changes fall half a picosecond off the clock edges, which are on
  // whole picoseconds, so that no edge meets a change in the same instant.
  task automatic set_pin(input logic value);
    #0.0005 rst_pin_n = value;
    #0.0005;
  endtask

  task automatic reset_pulse(input realtime low_ns);
    set_pin(1'b0);
    #(low_ns);
    set_pin(1'b1);
  endtask

  // the length that the datasheet asks of the clocks running
  function automatic realtime reset_length();
    realtime length;
    length = 0.0;
    if (clk_run) begin
      length = CLK_RESET_NS;
    end
    if (fclk_run) begin
      length = FCLK_RESET_NS;
    end
    return length + real'($urandom_range(20000)) / 1000.0;
  endfunction

  // stop a clock after its next n rising edges
  task automatic stop_clk(input int n);
    repeat (n) @(posedge clk);
    clk_run = 1'b0;
    wait (!clk);
    #1;
  endtask

  task automatic stop_fclk(input int n);
    repeat (n) @(posedge fclk);
    fclk_run = 1'b0;
    wait (!fclk);
    #1;
  endtask

  // restart a clock a given time after a rising edge of the other
  task automatic start_clk(input int offset_ps);
    @(posedge fclk);
    #(real'(offset_ps) / 1000.0);
    clk_run = 1'b1;
  endtask

  task automatic start_fclk(input int offset_ps);
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    fclk_run = 1'b1;
  endtask

  // both clocks run with no reset until the FIFO has drained
  task automatic drain_check();
    int left;
    if (!clk_run) begin
      #(real'($urandom_range(2000)) / 1000.0);
      clk_run = 1'b1;
    end
    if (!fclk_run) begin
      #(real'($urandom_range(2000)) / 1000.0);
      fclk_run = 1'b1;
    end
    host_on = 1'b0;
    #(DRAIN_NS);
    left = 0;
    foreach (accepted[i]) begin
      if (accepted[i].epoch == epoch) begin
        left = left + 1;
      end else begin
        flushed = flushed + 1;
      end
    end
    if (left != 0) begin
      fail("words accepted since the reset and never given", "0 left", $sformatf("%0d left", left));
    end
    if (!cmd_ready) begin
      fail("cmd_ready after the drain", "1", "0");
    end
    if (rd_valid) begin
      fail("FIFO after the drain", "empty", "rd_valid high");
    end
    accepted.delete();
    cases   = cases + 1;
    host_on = 1'b1;
    #(real'($urandom_range(50000)) / 1000.0);
  endtask

  initial begin : stimulus
    int powerup;
    int edges;
    int phases;
    int steps;
    if (!$value$plusargs("powerup=%d", powerup)) powerup = 0;
    if (!$value$plusargs("edges=%d", edges))     edges   = 24;
    if (!$value$plusargs("phases=%d", phases))   phases  = 8;
    if (!$value$plusargs("steps=%d", steps))     steps   = 200;

    // -------------------------------------------------------------------------
    // Power-up: the pin low from the start, one clock perhaps late
    // -------------------------------------------------------------------------
    // The pin falls just after time zero: the flops with an asynchronous
    // clear or set act on its edge, as the pin's low level acts on the cells.
    case_name = $sformatf("power-up %0d", powerup);
    host_on   = 1'b1;
    set_pin(1'b0);
    case (powerup)
      1: begin
        clk_run = 1'b1;
        #(CLK_RESET_NS + 3.0);
        set_pin(1'b1);
        #(real'($urandom_range(100000)) / 1000.0);
        #0.001;
        fclk_run = 1'b1;
      end
      2: begin
        fclk_run = 1'b1;
        #(FCLK_RESET_NS + 3.0);
        set_pin(1'b1);
        #(real'($urandom_range(100000)) / 1000.0);
        #0.001;
        clk_run = 1'b1;
      end
      default: begin
        clk_run  = 1'b1;
        #(real'($urandom_range(2000)) / 1000.0);
        fclk_run = 1'b1;
        #(FCLK_RESET_NS + 3.0);
        set_pin(1'b1);
      end
    endcase
    #100;
    drain_check();

    // -------------------------------------------------------------------------
    // clk stopped n edges after a reset's release, then resets that fclk
    // alone sees, and clk restarted at each phase
    // -------------------------------------------------------------------------
    for (int resets = 1; resets <= 2; resets++) begin
      for (int n = 0; n < edges; n++) begin
        for (int phase = 0; phase < phases; phase++) begin
          case_name = $sformatf("clk stopped %0d edges after release, %0d fclk-alone resets, phase %0d/%0d",
                                n, resets, phase, phases);
          reset_pulse(reset_length());
          stop_clk(n);
          #(real'($urandom_range(30000)) / 1000.0);
          repeat (resets) begin
            reset_pulse(reset_length());
            #(real'($urandom_range(40000)) / 1000.0);
          end
          start_clk(phase * 2000 / phases + $urandom_range(2000 / phases - 1));
          drain_check();
        end
      end
    end

    // -------------------------------------------------------------------------
    // The same with fclk stopped and resets that clk alone sees
    // -------------------------------------------------------------------------
    for (int resets = 1; resets <= 2; resets++) begin
      for (int n = 0; n < edges; n++) begin
        for (int phase = 0; phase < phases; phase++) begin
          case_name = $sformatf("fclk stopped %0d edges after release, %0d clk-alone resets, phase %0d/%0d",
                                n, resets, phase, phases);
          reset_pulse(reset_length());
          stop_fclk(n / 2);
          #(real'($urandom_range(30000)) / 1000.0);
          repeat (resets) begin
            reset_pulse(reset_length());
            #(real'($urandom_range(40000)) / 1000.0);
          end
          start_fclk(phase * 941 / phases + $urandom_range(941 / phases - 1));
          drain_check();
        end
      end
    end

    // -------------------------------------------------------------------------
    // Random steps in traffic: stops, restarts and resets of either clock
    // -------------------------------------------------------------------------
    for (int step = 0; step < steps; step++) begin
      int action;
      action    = $urandom_range(5);
      case_name = $sformatf("random step %0d, action %0d", step, action);
      case (action)
        0: begin
          if (clk_run && fclk_run) stop_clk($urandom_range(40));
        end
        1: begin
          if (clk_run && fclk_run) stop_fclk($urandom_range(20));
        end
        2: begin
          if (!clk_run) start_clk($urandom_range(1999));
          else if (!fclk_run) start_fclk($urandom_range(940));
        end
        3: begin
          if (clk_run || fclk_run) reset_pulse(reset_length());
        end
        4: begin
          #(real'($urandom_range(300000)) / 1000.0);
        end
        default: begin
          drain_check();
        end
      endcase
    end
    drain_check();

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    $display("CDC cases %0d, words accepted %0d, given %0d, flushed by resets %0d, errors %0d",
             cases, words_in, words_out, flushed, errors);
    if (errors == 0 && cases > 0 && words_out > 0) begin
      $display("CDC PASS");
    end else begin
      $display("CDC FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin : watchdog
    #50ms;
    $display("CDC FAIL watchdog: case %s did not end", case_name);
    $finish;
  end

endmodule
