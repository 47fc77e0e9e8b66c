// =============================================================================
// csu_cmd_fifo.sv : 16 x 64 asynchronous command FIFO (fclk to clk)
// =============================================================================
module csu_cmd_fifo (
  // write side
  input  logic        fclk,        // fabric clock
  input  logic        rst_pin_n,   // reset pin, asynchronous, active low
  input  logic        frst_n,      // reset on fclk, asserted from the pin at once
  input  logic        cmd_valid,   // command word valid
  output logic        cmd_ready,   // command word accepted with valid
  input  logic [63:0] cmd_data,    // command word
  // read side
  input  logic        clk,         // compute clock
  input  logic        rst_n,       // reset on clk, asserted from the pin at once
  output logic        rd_valid,    // rd_data holds the oldest word
  input  logic        rd_ready,    // oldest word taken with rd_valid
  output logic [63:0] rd_data,     // oldest word
  output logic        rd_flush,    // read side in reset or flush
  // test
  input  logic        scan_en      // clock gate test enable; holds the handshake's set and clear off
);

  localparam int DEPTH      = 16;
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  // write side
  logic [PTR_WIDTH-1:0]  wr_bin;
  logic [PTR_WIDTH-1:0]  wr_bin_next;
  logic [PTR_WIDTH-1:0]  wr_gray;
  logic [PTR_WIDTH-1:0]  rd_gray_wsync;
  logic                  wr_clear_n;
  logic                  wr_req;
  logic                  wr_ack;
  logic                  rd_req_wsync;
  logic                  rd_ack_wsync;
  logic                  wr_hold;
  logic                  wr_full;
  logic                  wr_push;
  logic [DEPTH-1:0]      word_enable;
  logic [DEPTH-1:0]      word_clk;
  logic [DEPTH-1:0][63:0] words;

  // read side
  logic [PTR_WIDTH-1:0]  rd_bin;
  logic [PTR_WIDTH-1:0]  rd_bin_next;
  logic [PTR_WIDTH-1:0]  rd_gray;
  logic [PTR_WIDTH-1:0]  wr_gray_rsync;
  logic                  rd_clear_n;
  logic                  rd_req;
  logic                  rd_ack;
  logic                  wr_req_rsync;
  logic                  wr_ack_rsync;
  logic                  rd_hold;
  logic                  rd_empty;
  logic                  rd_pop;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  // A reset of either side starts a four-phase handshake: the side raises its
  // flush request from its own reset until the other side acknowledges it. The
  // other side holds its pointers at zero while it sees the request and until
  // its acknowledge has been seen to fall. Both resets are asserted from the
  // pin at once, so a side whose clock is stopped is already in reset when
  // its clock restarts, refuses and gives no word, and requests the flush
  // itself.
  //
  // Each side's reset also sets its flush request and clears its
  // acknowledge at once, clock running or not, and its synchronizer releases
  // both. Every register of the handshake thus holds a known value from the
  // pin's fall, also while its clock is stopped, no acknowledge from before
  // the reset (or from power-up) can end a request, and each side holds
  // until both have flushed.

  // read pointer and read handshake into fclk
  csu_sync_bits #(
    .WIDTH (PTR_WIDTH + 2)
  ) u_sync_to_fclk (
    .clk (fclk),
    .d   ({rd_gray, rd_req, rd_ack}),
    .q   ({rd_gray_wsync, rd_req_wsync, rd_ack_wsync})
  );

  // write pointer and write handshake into clk
  csu_sync_bits #(
    .WIDTH (PTR_WIDTH + 2)
  ) u_sync_to_clk (
    .clk (clk),
    .d   ({wr_gray, wr_req, wr_ack}),
    .q   ({wr_gray_rsync, wr_req_rsync, wr_ack_rsync})
  );

  // ===========================================================================
  // Write side (fclk)
  // ===========================================================================

  assign wr_hold     = ~frst_n | wr_req | wr_ack | rd_req_wsync | rd_ack_wsync;
  assign wr_full     = (wr_gray == {~rd_gray_wsync[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_wsync[PTR_WIDTH-3:0]});
  assign wr_push     = cmd_valid & ~wr_hold & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_WIDTH'(1);

  // frst_n falls with the pin, so cmd_ready stays low until both sides have
  // ended their reset and the flush, also while clk is stopped. The pin term
  // holds it low at the pin's level from the first instant, before any edge
  // of the pin has cleared the synchronizer (at power-up, say).
  assign cmd_ready = rst_pin_n & ~wr_hold & ~wr_full;

  // The reset sets the request and clears the acknowledge at once. In scan
  // shift the synchronizer's flops carry chain data, so scan_en holds both
  // flops' set and clear off (rst_n is high while shifting).
  assign wr_clear_n = frst_n | scan_en;

  // write flush request, set by the reset at once
  always_ff @(posedge fclk or negedge wr_clear_n) begin : wr_request
    if (!wr_clear_n) begin
      wr_req <= 1'b1;
    end else if (rd_ack_wsync) begin
      wr_req <= 1'b0;
    end
  end

  // acknowledge of the read request, cleared by the reset at once
  always_ff @(posedge fclk or negedge wr_clear_n) begin : wr_acknowledge
    if (!wr_clear_n) begin
      wr_ack <= 1'b0;
    end else begin
      wr_ack <= rd_req_wsync;
    end
  end

  // write pointer, binary and Gray
  always_ff @(posedge fclk) begin : wr_pointer
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per word
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_word

    assign word_enable[i] = wr_push & (wr_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i));

    csu_clock_gate u_word_gate (
      .clk       (fclk),
      .enable    (word_enable[i]),
      .scan_en   (scan_en),
      .clk_gated (word_clk[i])
    );

    logic [63:0] word_q;

    // word store
    always_ff @(posedge word_clk[i]) begin : word_store
      word_q <= cmd_data;
    end

    assign words[i] = word_q;

  end

  // ===========================================================================
  // Read side (clk)
  // ===========================================================================

  assign rd_hold     = ~rst_n | rd_req | rd_ack | wr_req_rsync | wr_ack_rsync;
  assign rd_flush    = rd_hold;
  assign rd_empty    = (rd_gray == wr_gray_rsync);
  assign rd_valid    = ~rd_hold & ~rd_empty;
  assign rd_pop      = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PTR_WIDTH'(1);

  // Words are held data: a word is read only after the synchronized write
  // pointer shows it, two clk edges after it was stored.
  assign rd_data = words[rd_bin[ADDR_WIDTH-1:0]];

  // The reset sets the request and clears the acknowledge at once; scan_en
  // holds both off in scan shift, as on the write side.
  assign rd_clear_n = rst_n | scan_en;

  // read flush request, set by the reset at once
  always_ff @(posedge clk or negedge rd_clear_n) begin : rd_request
    if (!rd_clear_n) begin
      rd_req <= 1'b1;
    end else if (wr_ack_rsync) begin
      rd_req <= 1'b0;
    end
  end

  // acknowledge of the write request, cleared by the reset at once
  always_ff @(posedge clk or negedge rd_clear_n) begin : rd_acknowledge
    if (!rd_clear_n) begin
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= wr_req_rsync;
    end
  end

  // read pointer, binary and Gray
  always_ff @(posedge clk) begin : rd_pointer
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
